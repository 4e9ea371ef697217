"""Via enclosure over the whole GDS, measured side by side.

The kit's rules Vn.Mn.EN.1 (and V8.M9.EN.2) ask that a cut be enclosed by
its metal by at least a set amount on at least two opposite sides. The
sign-off command's DRC runs the flow's deck on some windows of a large die
only. This check measures every cut of the listed layers over the whole
layout: for each side of a cut it asks whether the strip that the rule's
enclosure spans beyond that side lies inside the merged metal, and a cut
passes when both sides of one pair do. A failing cut is then measured,
side by side, in nanometres.

V1 by M1 is left to the deck: its rule has two enclosure values and an
exception for M1 overlaps that this check does not model.

Usage: check_enclosure.py GDS [--top NAME] [--list N]
Prints 'check_enclosure: pass' or 'check_enclosure: fail ...' last and
exits 1 on any failing cut, a non-rectangular cut, or a layer that the GDS
does not hold.
"""

import argparse
import sys

import klayout.db as kdb

from layout_check import open_top, verdict

# (rule, cut layer, metal layer, enclosure in nm), from the flow's ASAP7
# deck and the kit's design rule manual; GDS layers as the deck reads them.
LAYERS = {
    "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45, "M5": 50,
    "V5": 55, "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85,
    "M9": 90, "V9": 95,
}
RULES = [
    ("V2.M2.EN.1", "V2", "M2", 5),
    ("V3.M3.EN.1", "V3", "M3", 5),
    ("V4.M4.EN.1", "V4", "M4", 11),
    ("V5.M5.EN.1", "V5", "M5", 11),
    ("V6.M6.EN.1", "V6", "M6", 11),
    ("V7.M7.EN.1", "V7", "M7", 11),
    ("V8.M8.EN.1", "V8", "M8", 20),
    ("V8.M9.EN.2", "V8", "M9", 20),
    ("V9.M9.EN.1", "V9", "M9", 20),
]
SIDES = ("left", "right", "bottom", "top")


def strip(box, side, depth):
    if side == "left":
        return kdb.Box(box.left - depth, box.bottom, box.left, box.top)
    if side == "right":
        return kdb.Box(box.right, box.bottom, box.right + depth, box.top)
    if side == "bottom":
        return kdb.Box(box.left, box.bottom - depth, box.right, box.bottom)
    return kdb.Box(box.left, box.top, box.right, box.top + depth)


def region_of(layout, top, layer_name):
    index = layout.find_layer(LAYERS[layer_name], 0)
    if index is None:
        return None
    return kdb.Region(top.begin_shapes_rec(index))


def covered(metal, boxes):
    """The boxes that lie wholly inside the metal, as a set."""
    region = kdb.Region()
    region.merged_semantics = False
    for box in boxes:
        region.insert(box)
    inside = region.inside(metal)
    return {polygon.bbox() for polygon in inside.each()}


def side_gap(metal, box, side, limit):
    """Largest enclosure on one side, in database units, up to the limit."""
    low, high = 0, limit
    while low < high:
        middle = (low + high + 1) // 2
        probe = kdb.Region(strip(box, side, middle))
        if (probe - metal).is_empty():
            low = middle
        else:
            high = middle - 1
    return low


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top")
    parser.add_argument("--list", type=int, default=20)
    args = parser.parse_args()

    layout, top, nm = open_top(args.gds, args.top)
    if top is None:
        print("check_enclosure: fail: no top cell")
        return 1
    failures = 0
    problems = []
    metals = {}
    for rule, cut_name, metal_name, enclosure in RULES:
        cuts = region_of(layout, top, cut_name)
        if metal_name not in metals:
            metals[metal_name] = region_of(layout, top, metal_name)
        metal = metals[metal_name]
        if cuts is None:
            print(f"check_enclosure: {rule} {enclosure} nm: no {cut_name} layer in the GDS, 0 cuts")
            continue
        if metal is None:
            problems.append(f"{rule}: {cut_name} cuts but no {metal_name} layer in the GDS")
            continue
        metal = metal.merged()
        metals[metal_name] = metal
        boxes = []
        for polygon in cuts.merged().each():
            if not polygon.is_box():
                problems.append(f"{rule}: cut at {polygon.bbox().center()} is not a rectangle")
                continue
            boxes.append(polygon.bbox())
        depth = enclosure * nm
        ok = {side: covered(metal, [strip(b, side, depth) for b in boxes]) for side in SIDES}
        bad = []
        for box in boxes:
            good = {side: strip(box, side, depth) in ok[side] for side in SIDES}
            if not ((good["left"] and good["right"]) or (good["bottom"] and good["top"])):
                bad.append(box)
        failures += len(bad)
        print(f"check_enclosure: {rule} {enclosure} nm: {len(boxes)} cuts, {len(bad)} failing")
        for box in bad[:args.list]:
            gaps = [side_gap(metal, box, side, depth) / nm for side in SIDES]
            centre = box.center()
            print("check_enclosure:   %s at (%.3f, %.3f) um: left %.0f, right %.0f, bottom %.0f, top %.0f nm"
                  % (rule, centre.x * layout.dbu, centre.y * layout.dbu, *gaps))
        if len(bad) > args.list:
            print(f"check_enclosure:   {rule}: {len(bad) - args.list} more not listed")
    return verdict("check_enclosure", failures, "cuts enclosed on no opposite pair", problems)


if __name__ == "__main__":
    sys.exit(main())
