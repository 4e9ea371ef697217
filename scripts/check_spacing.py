"""Short-edge spacing of M1 to M3 over the whole GDS.

The kit's design rule manual (ASAP7 design rule manual, section 3.12, M1-M3
design rules, table 3.12.1) sets the spacing between two edges of these
layers by the lengths of the two edges:

  S.1  both edges over 36 nm                          at least 18 nm
  S.2  one edge 36 nm or less, the other over 36 nm    at least 25 nm
  S.3  both edges 24 to 36 nm                          at least 27 nm
  S.4  both edges under 24 nm                          at least 31 nm
  S.5  one edge 24 to 36 nm, the other under 24 nm     at least 31 nm

The flow's KLayout deck reports S.2 only where the violation touches no
edge over 36 nm, and S.4 and S.5 together only where it touches no edge of
24 nm or more, so a tip facing a side (S.2) and a mixed pair of tips (S.5)
are not reported. This check measures those two rules: every pair of
edges of the merged layer, in one polygon or two, whose lengths fall in
the rule's two classes and which face each other across a gap narrower
than the rule, measured in projection as the deck measures the others.

Usage: check_spacing.py GDS [--top NAME] [--layers M1,M2,M3] [--list N]
Prints 'check_spacing: pass' or 'check_spacing: fail ...' last and exits 1
on any pair found or on a layer that the GDS does not hold.
"""

import argparse
import sys

import klayout.db as kdb

from layout_check import open_top, verdict

LAYERS = {"M1": 19, "M2": 20, "M3": 30}
# The widest spacing of the two rules; every pair closer than it is taken
# with its whole edges and sorted by the lengths of those edges.
WIDEST_NM = 31


def rule_of(first_nm, second_nm):
    """The rule of S.2 and S.5 that a pair of edge lengths falls under."""
    short, long_ = sorted((first_nm, second_nm))
    if short <= 36 < long_:
        return "S.2", 25
    if short < 24 <= long_ <= 36:
        return "S.5", 31
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top")
    parser.add_argument("--layers", default="M1,M2,M3")
    parser.add_argument("--list", type=int, default=20)
    args = parser.parse_args()

    layout, top, nm = open_top(args.gds, args.top)
    if top is None:
        print("check_spacing: fail: no top cell")
        return 1
    found = 0
    problems = []
    for name in args.layers.split(","):
        index = layout.find_layer(LAYERS[name], 0)
        if index is None:
            problems.append(f"no {name} layer in the GDS")
            continue
        metal = kdb.Region(top.begin_shapes_rec(index)).merged()
        near = metal.space_check(WIDEST_NM * nm, True, kdb.Metrics.Projection)
        print(f"check_spacing: {name}: {metal.count()} polygons, {near.count()} edge pairs closer than {WIDEST_NM} nm")
        hits = {"S.2": [], "S.5": []}
        for pair in near.each():
            first = pair.first.length() / nm
            second = pair.second.length() / nm
            rule, space = rule_of(first, second)
            if rule is None or pair.distance() >= space * nm:
                continue
            hits[rule].append(pair)
        for rule, space in (("S.2", 25), ("S.5", 31)):
            pairs = hits[rule]
            found += len(pairs)
            print(f"check_spacing: {name}.{rule} {space} nm: {len(pairs)} pairs closer")
            for pair in pairs[:args.list]:
                centre = pair.bbox().center()
                print("check_spacing:   %s.%s at (%.3f, %.3f) um: gap %.2f nm, edges %.2f and %.2f nm long"
                      % (name, rule, centre.x * layout.dbu, centre.y * layout.dbu,
                         pair.distance() / nm, pair.first.length() / nm, pair.second.length() / nm))
            if len(pairs) > args.list:
                print(f"check_spacing:   {name}.{rule}: {len(pairs) - args.list} more not listed")
    return verdict("check_spacing", found, "edge pairs closer than their rule", problems)


if __name__ == "__main__":
    sys.exit(main())
