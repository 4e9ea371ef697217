"""Flat gate-level netlist reader and scan chain tracer."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.S | re.X)

VT_SUFFIX = re.compile(r"_ASAP7_75t_(?:L|SL|R)$")
PHYSICAL = re.compile(r"^(?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(?:L|SL|R)$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(?:L|SL|R)$")
BUFFER = re.compile(r"^(?:BUFx\w+|HB\d+xp67)_ASAP7_75t_(?:L|SL|R)$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_(?:L|SL|R)$")


class NetlistError(Exception):
    pass


def rvt_name(cell):
    return VT_SUFFIX.sub("_ASAP7_75t_R", cell)


def display_name(name):
    return name[1:] if name.startswith("\\") else name


class Instance:
    __slots__ = ("cell", "name", "pins", "cell_span", "span")

    def __init__(self, cell, name, pins, cell_span, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.cell_span = cell_span
        self.span = span


class Netlist:
    def __init__(self, text):
        self.text = text
        self.module = None
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.assigns = []
        self.read()

    def line(self, position):
        return self.text.count("\n", 0, position) + 1

    def fail(self, token, message):
        raise NetlistError(f"line {self.line(token[2])}: {message}")

    # Split the text into statements of tokens
    def statements(self):
        tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "space":
                continue
            token = (kind, match.group(), match.start(), match.end())
            if kind == "other":
                self.fail(token, f"unexpected character {match.group()!r}")
            if not tokens and token[1] == "endmodule":
                yield [token]
                continue
            tokens.append(token)
            if kind == "symbol" and token[1] == ";":
                yield tokens
                tokens = []
        if tokens:
            self.fail(tokens[0], "statement without a closing semicolon")

    def read(self):
        for tokens in self.statements():
            keyword = tokens[0][1]
            if keyword == "module":
                if self.module is not None:
                    self.fail(tokens[0], "a second module; the netlist must be flat")
                self.module = tokens[1][1]
            elif keyword == "endmodule":
                continue
            elif self.module is None:
                self.fail(tokens[0], f"'{keyword}' outside a module")
            elif keyword in ("input", "output", "inout", "wire"):
                self.declare(tokens)
            elif keyword == "assign":
                self.assign(tokens)
            else:
                self.instance(tokens)
        if self.module is None:
            raise NetlistError("no module found")

    def expect(self, tokens, index, text):
        if index >= len(tokens) or tokens[index][1] != text:
            self.fail(tokens[min(index, len(tokens) - 1)], f"expected '{text}'")
        return index + 1

    def number(self, tokens, index):
        if index >= len(tokens) or tokens[index][0] != "number" or "'" in tokens[index][1]:
            self.fail(tokens[min(index, len(tokens) - 1)], "expected an index")
        return int(tokens[index][1]), index + 1

    def declare(self, tokens):
        direction = tokens[0][1]
        index = 1
        bits = None
        if tokens[index][1] == "[":
            msb, index = self.number(tokens, index + 1)
            index = self.expect(tokens, index, ":")
            lsb, index = self.number(tokens, index)
            index = self.expect(tokens, index, "]")
            bits = (msb, lsb)
        while True:
            if tokens[index][0] not in ("name", "escaped"):
                self.fail(tokens[index], "expected a name")
            name = tokens[index][1]
            if bits is not None:
                self.buses[name] = bits
            if direction != "wire":
                self.ports[name] = (direction, bits)
            index += 1
            if tokens[index][1] == ";":
                break
            index = self.expect(tokens, index, ",")

    def bus_bits(self, name):
        msb, lsb = self.buses[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    # Read one net expression into a list of bit names, most significant first
    # Constants become "'0", "'1" or "'x" for each bit.
    def expression(self, tokens, index):
        kind, text = tokens[index][0], tokens[index][1]
        if text == "{":
            bits = []
            index += 1
            while True:
                part, index = self.expression(tokens, index)
                bits.extend(part)
                if tokens[index][1] == "}":
                    return bits, index + 1
                index = self.expect(tokens, index, ",")
        if kind == "number":
            match = re.fullmatch(r"(\d*)'[sS]?([bodhBODH])([\w?]+)", text)
            if not match or match.group(2).lower() != "b":
                self.fail(tokens[index], f"unsupported constant {text}")
            digits = match.group(3).replace("_", "").lower()
            width = int(match.group(1) or len(digits))
            digits = digits.rjust(width, "0")[-width:]
            return [f"'{digit}" for digit in digits], index + 1
        if kind not in ("name", "escaped"):
            self.fail(tokens[index], f"expected a net, found '{text}'")
        index += 1
        if index < len(tokens) and tokens[index][1] == "[":
            msb, index = self.number(tokens, index + 1)
            lsb = msb
            if tokens[index][1] == ":":
                lsb, index = self.number(tokens, index + 1)
            index = self.expect(tokens, index, "]")
            step = -1 if msb >= lsb else 1
            return [f"{text}[{bit}]" for bit in range(msb, lsb + step, step)], index
        if text in self.buses:
            return self.bus_bits(text), index
        return [text], index

    def assign(self, tokens):
        left, index = self.expression(tokens, 1)
        index = self.expect(tokens, index, "=")
        right, index = self.expression(tokens, index)
        self.expect(tokens, index, ";")
        if len(left) != len(right):
            self.fail(tokens[0], "assignment widths differ")
        self.assigns.extend(zip(left, right))

    def instance(self, tokens):
        if tokens[0][0] != "name" or len(tokens) < 4 or tokens[1][0] not in ("name", "escaped"):
            self.fail(tokens[0], f"cannot read statement starting '{tokens[0][1]}'")
        pins = {}
        index = self.expect(tokens, 2, "(")
        while tokens[index][1] != ")":
            index = self.expect(tokens, index, ".")
            if tokens[index][0] != "name":
                self.fail(tokens[index], "expected a pin name")
            pin = tokens[index][1]
            index = self.expect(tokens, index + 1, "(")
            if tokens[index][1] == ")":
                bits = []
            else:
                bits, index = self.expression(tokens, index)
            index = self.expect(tokens, index, ")")
            pins[pin] = bits
            if tokens[index][1] == ",":
                index += 1
        self.expect(tokens, index + 1, ";")
        cell_span = (tokens[0][2], tokens[0][3])
        self.instances.append(Instance(tokens[0][1], tokens[1][1], pins, cell_span, (tokens[0][2], tokens[-1][3])))

    def port_bits(self, name):
        if self.ports[name][1] is None:
            return [name]
        return self.bus_bits(name)

    def port_width(self, name):
        if name not in self.ports:
            raise NetlistError(f"no port {name}")
        return len(self.port_bits(name))

    def port_bit(self, name, bit):
        if self.ports[name][1] is None and bit == 0:
            return name
        msb, lsb = self.ports[name][1]
        if not min(msb, lsb) <= bit <= max(msb, lsb):
            raise NetlistError(f"port {name} has no bit {bit}")
        return f"{name}[{bit}]"

    # Write a copy for the RVT-only models
    # Every cell is mapped to its RVT name, and physical-only cells, which have
    # no model and no pins, are left out.
    def simulation_copy(self):
        pieces = []
        position = 0
        dropped = 0
        for instance in self.instances:
            if PHYSICAL.match(instance.cell):
                if any(instance.pins.values()):
                    raise NetlistError(f"physical cell {display_name(instance.name)} has connections")
                pieces.append(self.text[position:instance.span[0]])
                position = instance.span[1]
                dropped += 1
            elif rvt_name(instance.cell) != instance.cell:
                pieces.append(self.text[position:instance.cell_span[0]])
                pieces.append(rvt_name(instance.cell))
                position = instance.cell_span[1]
        pieces.append(self.text[position:])
        return "".join(pieces), dropped


class Tracer:
    """Back trace of scan chains from scan_out through SI pins to scan_in."""

    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.drivers = {}
        self.conflicts = set()
        missing = set()
        for name, (direction, _) in netlist.ports.items():
            if direction == "input":
                for bit in netlist.port_bits(name):
                    self.drive(bit, ("port", bit))
        for left, right in netlist.assigns:
            self.drive(left, ("assign", right))
        for instance in netlist.instances:
            if PHYSICAL.match(instance.cell):
                continue
            cell_outputs = outputs.get(rvt_name(instance.cell))
            if cell_outputs is None:
                missing.add(instance.cell)
                continue
            for pin in cell_outputs:
                for bit in instance.pins.get(pin, []):
                    if not bit.startswith("'"):
                        self.drive(bit, ("cell", instance, pin))
        if missing:
            raise NetlistError("no model for " + ", ".join(sorted(missing)))

    def drive(self, net, driver):
        if net in self.drivers:
            self.conflicts.add(net)
        else:
            self.drivers[net] = driver

    def trace(self, scan_in, scan_out):
        """Return (flops from scan_in to scan_out, inverters, buffers) or raise NetlistError."""
        flops = []
        inverters = 0
        buffers = 0
        seen = set()
        net = scan_out
        while True:
            if net in seen:
                raise NetlistError(f"loop at net {display_name(net)}")
            seen.add(net)
            if net in self.conflicts:
                raise NetlistError(f"net {display_name(net)} has more than one driver")
            if net.startswith("'"):
                raise NetlistError(f"tied to constant {net[1:]} after {len(flops)} flops")
            driver = self.drivers.get(net)
            if driver is None:
                raise NetlistError(f"net {display_name(net)} has no driver")
            if driver[0] == "port":
                if net != scan_in:
                    raise NetlistError(f"reaches input {net} instead of {scan_in}")
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            if SCAN_FLOP.match(instance.cell) and pin == "QN":
                flops.append(display_name(instance.name))
                source = instance.pins.get("SI", [])
            elif BUFFER.match(instance.cell) and pin == "Y":
                buffers += 1
                source = instance.pins.get("A", [])
            elif INVERTER.match(instance.cell) and pin == "Y":
                inverters += 1
                source = instance.pins.get("A", [])
            else:
                raise NetlistError(f"net {display_name(net)} is driven by {instance.cell} "
                                   f"{display_name(instance.name)} pin {pin}, after {len(flops)} flops")
            if len(source) != 1:
                raise NetlistError(f"{display_name(instance.name)} has no single input net")
            net = source[0]
        flops.reverse()
        return flops, inverters, buffers

    def scan_flops(self):
        return [display_name(instance.name) for instance in self.netlist.instances if SCAN_FLOP.match(instance.cell)]
