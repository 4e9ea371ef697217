#!/usr/bin/env python3
"""Sort the nets whose wires differ between two DEF files of one design.

A probe for the ECO's nets_rerouted figure: it reads the NETS section of
the start and final DEF files that the sign-off command's frozen check
writes (frozen/start.def, frozen/final.def), and puts each net whose
connections or wires differ into one class: new, removed, pins (the pins
that the net gained, by pin name) or same pins (wires alone). With
--hold it also follows each hold buffer run that the final file adds and
says whether it starts on an old or a new net and ends on an old or a new
cell's pin. The wire comparison goes by segments per layer, as the frozen
check compares wires per layer, so the total matches its count only as
far as the two parsers agree; the probe prints the total to compare.
"""
import argparse
import collections
import re
import sys


def parse(path):
    """{net: (frozenset of (instance, pin), frozenset of wire segments)}"""
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"rerouted_nets: no NETS section in {path}")
    nets = {}
    for statement in text[start:end].split(";")[1:]:
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        routed = statement.find("+ ROUTED")
        head = statement if routed < 0 else statement[:routed]
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        segments = set()
        if routed >= 0:
            for part in re.split(r"\bNEW\b", statement[routed + len("+ ROUTED"):]):
                tokens = part.split()
                if not tokens:
                    continue
                x = y = None
                points = []
                for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                    x = x if px == "*" else px
                    y = y if py == "*" else py
                    points.append((x, y))
                rest = re.sub(r"\([^)]*\)", "", part).split()[1:]
                segments.add((tokens[0], tuple(sorted(points)), tuple(rest)))
        nets[name] = (pins, frozenset(segments))
    if not nets:
        sys.exit(f"rerouted_nets: no net read from {path}")
    return nets


def classes(before, after):
    found = collections.defaultdict(list)
    for name in sorted(before.keys() | after.keys()):
        if name not in before:
            kind = "new"
        elif name not in after:
            kind = "removed"
        elif before[name] == after[name]:
            continue
        elif before[name][0] != after[name][0]:
            gained = sorted({pin for _, pin in after[name][0] - before[name][0]})
            kind = "pins " + (",".join(gained) or "none gained")
        else:
            kind = "same pins"
        found[kind].append(name)
    return found


def hold_runs(before, after):
    old_cells = {cell for pins, _ in before.values() for cell, _ in pins}
    outputs, inputs, loads = {}, {}, collections.defaultdict(list)
    for name, (pins, _) in after.items():
        for cell, pin in pins:
            loads[name].append((cell, pin))
            if cell.startswith("hold") and cell not in old_cells:
                if pin == "Y":
                    outputs[cell] = name
                elif pin == "A":
                    inputs[cell] = name
    new_buffers = set(outputs) & set(inputs)
    heads = [cell for cell in new_buffers
             if not any(other in new_buffers and pin == "Y" for other, pin in after[inputs[cell]][0])]
    ends = collections.Counter()
    for head in heads:
        stack, sinks = [head], []
        while stack:
            cell = stack.pop()
            for other, pin in loads[outputs[cell]]:
                if other in new_buffers and pin == "A":
                    stack.append(other)
                elif other != cell:
                    sinks.append((other, pin))
        source = "old net" if inputs[head] in before else "new net"
        for other, pin in sinks:
            ends[(source, "old cell" if other in old_cells else "new cell", pin)] += 1
    return len(new_buffers), len(heads), ends


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--hold", action="store_true", help="follow the new hold buffer runs")
    args = parser.parse_args()
    before, after = parse(args.start), parse(args.final)
    found = classes(before, after)
    for kind, names in sorted(found.items(), key=lambda item: -len(item[1])):
        print(f"{len(names):6d}  {kind:24s} {' '.join(names[:3])}")
    print(f"{sum(len(names) for names in found.values()):6d}  total")
    if args.hold:
        buffers, runs, ends = hold_runs(before, after)
        print(f"{buffers} new hold buffers in {runs} runs")
        for (source, sink, pin), count in sorted(ends.items()):
            print(f"{count:6d}  {source} to {sink}, pin {pin}")


if __name__ == "__main__":
    main()
