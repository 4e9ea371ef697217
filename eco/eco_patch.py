#!/usr/bin/env python3
# Functional patch from two synthesized netlists
"""Work out the cells that release 1.1 adds to release 1.0.

Both netlists come from the same synthesis script. Registers keep their
names between them, while the names of gates and nets do not, so the patch
is cut at registers: every register of the new netlist that the old one
lacks, and every output port whose driver is new logic, is copied with its
fan-in cone back to existing registers, macros and input ports. The cone's
gates are copied whole, even where the old netlist holds the same function,
because its gates can't be matched by name.

The patch file lists one line per item:

    cell NAME MASTER                 a new cell
    pin NAME PIN KIND REF            a pin of a new cell and what it joins
    group GROUP SIBLING...           the old registers on one clock gate or clock port
    clock NAME GROUP                 a new register and the group of its clock
    port NAME KIND REF               an output port that gets a new driver

KIND REF is one of: new NET (a net of the patch), reg INST PIN (the output of
an existing register or macro), port PORT (an input port), const 0 or 1.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


class PatchError(Exception):
    pass


def say(message):
    print(f"eco_patch: {message}", flush=True)


# Pin directions from the cell LEFs
def read_directions(lef_paths):
    outputs = defaultdict(set)
    macro = None
    pin = None
    for path in lef_paths:
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and macro and pin:
                if fields[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                macro = None
    return outputs


# Structural Verilog of one flat module
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.alias = {}
        self.parse(tokens(Path(path).read_text()))

    def bits(self, name, high=None, low=None):
        if high is None:
            width = self.widths.get(name)
            if width is None:
                return [name]
            high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def expression(self, items):
        # A connection: a net, a bit, a part select, a constant or a concatenation
        result = []
        position = 0
        while position < len(items):
            item = items[position]
            if item == "{" or item == "}" or item == ",":
                position += 1
                continue
            match = re.fullmatch(r"(\d+)'([bhdo])([0-9a-fA-FxXzZ_]+)", item)
            if match:
                width = int(match.group(1))
                value = int(match.group(3).replace("_", "").replace("x", "0").replace("X", "0"),
                            {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2)])
                result.extend(f"const:{(value >> i) & 1}" for i in reversed(range(width)))
                position += 1
                continue
            name = clean(item)
            if position + 1 < len(items) and items[position + 1] == "[":
                close = items.index("]", position)
                inside = items[position + 2:close]
                if ":" in inside:
                    split = inside.index(":")
                    high = int("".join(inside[:split]))
                    low = int("".join(inside[split + 1:]))
                    result.extend(self.bits(name, high, low))
                else:
                    result.append(f"{name}[{int(''.join(inside))}]")
                position = close + 1
                continue
            result.extend(self.bits(name))
            position += 1
        return result

    def parse(self, items):
        position = items.index("module")
        position = items.index(";", position) + 1
        while position < len(items):
            item = items[position]
            if item == "endmodule":
                break
            end = items.index(";", position)
            statement = items[position:end]
            position = end + 1
            if item in ("input", "output", "wire", "inout"):
                width = None
                rest = statement[1:]
                if rest and rest[0] == "[":
                    close = rest.index("]")
                    inside = rest[1:close]
                    split = inside.index(":")
                    width = (int("".join(inside[:split])), int("".join(inside[split + 1:])))
                    rest = rest[close + 1:]
                for name in (clean(token) for token in rest if token != ","):
                    if width:
                        self.widths[name] = width
                    if item == "input":
                        self.inputs.update(self.bits(name))
                    elif item == "output":
                        self.outputs.update(self.bits(name))
                continue
            if item == "assign":
                split = statement.index("=")
                left = self.expression(statement[1:split])
                right = self.expression(statement[split + 1:])
                if len(left) != len(right):
                    raise PatchError(f"{self.path}: assign widths differ: {' '.join(statement)}")
                for target, source in zip(left, right):
                    self.alias[target] = source
                continue
            master = item
            name = clean(statement[1])
            pins = {}
            inner = statement[3:-1]
            index = 0
            while index < len(inner):
                if inner[index] == ".":
                    pin = inner[index + 1]
                    depth = 0
                    start = index + 3
                    stop = start
                    while True:
                        if inner[stop] == "(":
                            depth += 1
                        elif inner[stop] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        stop += 1
                    connection = self.expression(inner[start:stop])
                    if len(connection) == 1:
                        pins[pin] = connection[0]
                    else:
                        for offset, bit in enumerate(connection):
                            pins[f"{pin}[{len(connection) - 1 - offset}]"] = bit
                    index = stop + 1
                else:
                    index += 1
            self.cells[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                raise PatchError(f"{self.path}: assign loop at {net}")
        return net


SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")


def is_register(master):
    return bool(re.match(r"^(DFF|SDF)", master))


def build(netlist, outputs):
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            net = netlist.resolve(net)
            if pin in outputs.get(master, ()):
                if net in drivers:
                    raise PatchError(f"{netlist.path}: {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("patch")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    if not outputs:
        raise PatchError("no output pins read from the LEFs")
    say(f"reading {args.old}")
    old = Netlist(args.old)
    say(f"reading {args.new}")
    new = Netlist(args.new)
    old_drivers, _ = build(old, outputs)
    new_drivers, new_loads = build(new, outputs)
    say(f"old netlist {len(old.cells)} cells, new netlist {len(new.cells)} cells")

    # Compare the registers and macros by name
    old_state = {name for name, (master, _) in old.cells.items() if SEQUENTIAL.match(master)}
    new_state = {name for name, (master, _) in new.cells.items() if SEQUENTIAL.match(master)}
    removed = sorted(old_state - new_state)
    if removed:
        raise PatchError(f"{len(removed)} registers of the old netlist are gone, first {removed[0]}")
    added = sorted(name for name in new_state - old_state)
    for name in added:
        if not is_register(new.cells[name][0]):
            raise PatchError(f"new sequential cell {name} ({new.cells[name][0]}) is not a register")
    say(f"{len(added)} new registers")
    if not added:
        raise PatchError("the new netlist adds no register")

    # Find the output ports that new logic drives
    def source(netlist, drivers, net):
        net = netlist.resolve(net)
        if net.startswith("const:"):
            return ("const", net[6:])
        if net in netlist.inputs:
            return ("port", net)
        driver = drivers.get(net)
        if driver is None:
            return ("undriven", net)
        return ("cell",) + driver

    added_set = set(added)

    def reaches_new(net, depth=0):
        net = new.resolve(net)
        driver = new_drivers.get(net)
        if driver is None or depth > 40:
            return False
        cell = driver[0]
        if cell in added_set:
            return True
        master, pins = new.cells[cell]
        if SEQUENTIAL.match(master):
            return False
        return any(reaches_new(other, depth + 1) for pin, other in pins.items()
                   if pin not in outputs.get(master, ()))

    changed_ports = []
    for port in sorted(new.outputs):
        old_source = source(old, old_drivers, port)
        new_source = source(new, new_drivers, port)
        if old_source[0] in ("const", "undriven") and new_source[0] not in ("const", "undriven"):
            changed_ports.append(port)
        elif old_source[0] == "cell" and new_source[0] in ("const", "undriven"):
            raise PatchError(f"output {port} loses its driver in the new netlist")
        elif reaches_new(port):
            changed_ports.append(port)
    say(f"{len(changed_ports)} output ports change driver: {' '.join(changed_ports)}")

    # Copy the cones
    copied = {}
    order = []
    anchors = set()

    def reference(net):
        net = new.resolve(net)
        if net.startswith("const:"):
            return ("const", net[6:])
        if net in new.inputs:
            return ("port", net)
        driver = new_drivers.get(net)
        if driver is None:
            raise PatchError(f"{net} of the new netlist has no driver")
        cell, pin = driver
        master = new.cells[cell][0]
        if SEQUENTIAL.match(master) and cell not in added:
            if cell not in old.cells or old.cells[cell][0].split("_")[0][:3] != master.split("_")[0][:3]:
                raise PatchError(f"{cell} is no register of the old netlist")
            anchors.add(cell)
            return ("reg", cell, pin)
        copy(cell)
        return ("new", net)

    def copy(cell):
        if cell in copied:
            return
        copied[cell] = None
        master, pins = new.cells[cell]
        entry = []
        for pin, net in sorted(pins.items()):
            if is_register(master) and pin == "CLK":
                continue
            if master.startswith("ICG"):
                raise PatchError(f"the cone reaches clock gate {cell}")
            entry.append((pin, net))
        resolved = []
        for pin, net in entry:
            if pin in outputs.get(master, ()):
                resolved.append((pin, ("new", new.resolve(net))))
            else:
                resolved.append((pin, reference(net)))
        copied[cell] = (master, resolved)
        order.append(cell)

    for cell in added:
        copy(cell)
    port_refs = {port: reference(port) for port in changed_ports}

    # Clock siblings of each new register
    old_by_clock = defaultdict(list)
    for name, (master, pins) in old.cells.items():
        if is_register(master) and "CLK" in pins:
            old_by_clock[clock_source(old, old_drivers, pins["CLK"])].append(name)
    clocks = {}
    groups = {}
    for cell in added:
        clock = clock_source(new, new_drivers, new.cells[cell][1]["CLK"])
        if not old_by_clock.get(clock):
            raise PatchError(f"no old register shares the clock {clock} of {cell}")
        if clock not in groups:
            groups[clock] = f"group{len(groups)}"
        clocks[cell] = groups[clock]
        say(f"clock of {cell}: {clock}, {len(old_by_clock[clock])} old registers")

    # Name the copies
    names = {}
    for cell in order:
        names[cell] = cell if cell in added else f"{args.prefix}{re.sub(r'[^A-Za-z0-9_]', '_', cell)}"
    net_names = {}

    def net_name(net):
        if net in new.outputs:
            return net
        if net not in net_names:
            net_names[net] = f"{args.prefix}n{len(net_names)}"
        return net_names[net]

    def write_ref(kind):
        if kind[0] == "new":
            return f"new {net_name(kind[1])}"
        if kind[0] == "reg":
            return f"reg {kind[1]} {kind[2]}"
        return f"{kind[0]} {kind[1]}"

    lines = []
    for cell in order:
        master, resolved = copied[cell]
        lines.append(f"cell {names[cell]} {master}")
        for pin, kind in resolved:
            lines.append(f"pin {names[cell]} {pin} {write_ref(kind)}")
    for clock, group in groups.items():
        lines.append(f"group {group} {' '.join(sorted(old_by_clock[clock]))}")
    for cell in added:
        lines.append(f"clock {cell} {clocks[cell]}")
    for port in changed_ports:
        lines.append(f"port {port} {write_ref(port_refs[port])}")
    Path(args.patch).write_text("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for cell in order:
        masters[copied[cell][0]] += 1
    gates = len(order) - len(added)
    say(f"patch: {len(added)} registers, {gates} gates, {len(net_names)} nets, "
        f"{len(anchors)} existing registers read, {len(changed_ports)} ports")
    for master, count in sorted(masters.items()):
        say(f"  {master} {count}")
    say(f"written {args.patch}")


def clock_source(netlist, drivers, net):
    net = netlist.resolve(net)
    if net in netlist.inputs:
        return f"port {net}"
    driver = drivers.get(net)
    if driver is None:
        return f"undriven {net}"
    return f"cell {driver[0]}"


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco_patch: FAIL {error}", file=sys.stderr)
        sys.exit(1)
