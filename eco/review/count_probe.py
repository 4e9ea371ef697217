#!/usr/bin/env python3
# Probe cases for the release 1.1 count

import os
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
sys.path.insert(0, HERE)

import count_expect
import gen_cases
from gen_cases import Case, window_origin, SCALE_HALF, SCALE_ONE, SCALE_1_5, SCALE_TWO, SET_NORMAL, SET_1_5X, SET_2X

RATIOS = ((SCALE_ONE, SCALE_ONE, SET_NORMAL), (SCALE_TWO, SCALE_TWO, SET_2X), (SCALE_HALF, SCALE_HALF, SET_NORMAL),
          (SCALE_1_5, SCALE_1_5, SET_1_5X), (SCALE_ONE, SCALE_TWO, SET_NORMAL), (SCALE_TWO, SCALE_ONE, SET_2X),
          (20000, 12345, SET_NORMAL))

# Window placements beyond the legal range: (name, side, distance)
CLIPS = (("legal", None, 0), ("left", "left", 1), ("right", "right", 1), ("top", "top", 1), ("bottom", "bottom", 1),
         ("far top", "top", 6), ("far bottom", "bottom", 6), ("far left", "left", 2), ("far right", "right", 2),
         ("corner", "corner", 3))


def candidates(config, bx, by):
    return [(dx, dy) for dy in range(-4, 4) for dx in range(-16, 16)
            if count_expect.inside(config, 16 * bx, 16 * by, 2 * dx, 2 * dy)]


def bounds(bx, by, scale_x, scale_y):
    """Return the origin range that holds every candidate and neighbour."""
    x0 = 16 * bx
    y0 = 16 * by
    col_lo = (count_expect.sample_int(2 * x0 + 61, scale_x) + 4) // 16 - 7
    col_hi = (count_expect.sample_int(2 * x0 - 33, scale_x) - 3) // 16
    row_lo = count_expect.sample_int(2 * y0 + 37, scale_y) + 4 - 63
    row_hi = count_expect.sample_int(2 * y0 - 9, scale_y) - 3
    return col_lo, col_hi, row_lo, row_hi


def clipped(bx, by, scale_x, scale_y, side, distance):
    col_lo, col_hi, row_lo, row_hi = bounds(bx, by, scale_x, scale_y)
    org_col, org_row = window_origin(bx, by, scale_x, scale_y)
    if side in ("left", "corner"):
        org_col = col_hi + distance
    if side == "right":
        org_col = col_lo - distance
    if side in ("top", "corner"):
        org_row = row_hi + distance
    if side == "bottom":
        org_row = row_lo - distance
    return org_col, org_row


def probe_block(case, mask, bx, by, note, counts):
    """Add a block that matches the reference of the lowest set bit at one of its inside candidates."""
    ref = (mask & -mask).bit_length() - 1
    config = case.configs[ref]
    inside = candidates((config.scale_x, config.scale_y, config.org_col, config.org_row), bx, by) if config else []
    if inside:
        dx, dy = inside[case.random.randrange(len(inside))]
        samples = case.noisy(case.cut(ref, bx, by, dx, dy))
    else:
        samples = case.noise()
    number = case.block(mask, bx, by, samples, note)
    for r in range(4):
        if mask >> r & 1:
            setting = case.configs[r]
            key = None if setting is None else (setting.scale_x, setting.scale_y, setting.org_col, setting.org_row)
            counts.append((number, r, count_expect.count(key, bx, by), note))
    return number


def configure(case, ref, bx, by, scale_x, scale_y, fset, side=None, distance=0):
    org_col, org_row = clipped(bx, by, scale_x, scale_y, side, distance)
    return case.configure(ref, scale_x, scale_y, org_col, org_row, fset)


def one_candidate(bx, by):
    """Find a ratio and origin that leave exactly one candidate inside."""
    for scale_x in range(8192, 32769, 1024):
        for scale_y in (8192, 16384, 32768):
            org_col, org_row = window_origin(bx, by, scale_x, scale_y)
            for words in range(0, 4):
                for rows in range(-40, 41):
                    key = (scale_x, scale_y, org_col + words, org_row + rows)
                    if count_expect.count(key, bx, by) == 1:
                        return key
    raise gen_cases.CheckError("no origin leaves one candidate")


def build():
    case = Case("count_probe", 0xC000, seed=73)
    counts = []

    # Search a reference that has no configuration
    configure(case, 0, 12, 6, SCALE_ONE, SCALE_ONE, SET_NORMAL)
    probe_block(case, 0b1001, 12, 6, "reference 3 unconfigured", counts)

    # Clip each ratio's window at every edge
    ref = 0
    bx, by = 30, 12
    for scale_x, scale_y, fset in RATIOS:
        for name, side, distance in CLIPS:
            configure(case, ref, bx, by, scale_x, scale_y, fset, side, distance)
            probe_block(case, 1 << ref, bx, by, f"scale {scale_x}/{scale_y}, window {name}", counts)
            ref = (ref + 1) % 4

    # Leave no candidate inside
    configure(case, 1, bx, by, SCALE_ONE, SCALE_ONE, SET_NORMAL, "left", 4)
    configure(case, 2, bx, by, SCALE_TWO, SCALE_TWO, SET_2X, "top", 30)
    probe_block(case, 0b0110, bx, by, "no candidate inside", counts)

    # Leave exactly one candidate inside
    scale_x, scale_y, org_col, org_row = one_candidate(bx, by)
    case.configure(3, scale_x, scale_y, org_col, org_row)
    probe_block(case, 0b1000, bx, by, "one candidate inside", counts)

    # Search at the picture origin with windows at origin 0
    case.configure(0, SCALE_ONE, SCALE_ONE, 0, 0)
    case.configure(1, SCALE_TWO, SCALE_TWO, 0, 0, SET_2X)
    case.configure(2, SCALE_HALF, SCALE_HALF, 0, 0)
    case.configure(3, SCALE_1_5, SCALE_1_5, 0, 0, SET_1_5X)
    probe_block(case, 0b1111, 0, 0, "picture origin", counts)

    # Mix ratios and clips in one block
    configure(case, 0, bx, by, SCALE_ONE, SCALE_ONE, SET_NORMAL, "left", 1)
    configure(case, 1, bx, by, SCALE_TWO, SCALE_TWO, SET_2X, "right", 1)
    configure(case, 2, bx, by, SCALE_HALF, SCALE_HALF, SET_NORMAL, "bottom", 9)
    configure(case, 3, bx, by, SCALE_1_5, SCALE_1_5, SET_1_5X, "top", 4)
    probe_block(case, 0b1111, bx, by, "mixed ratios and clips", counts)

    # Step blocks under fixed windows, so that jobs queue with different counts
    configure(case, 0, bx, by, SCALE_ONE, SCALE_TWO, SET_NORMAL)
    configure(case, 1, bx, by, SCALE_ONE, SCALE_TWO, SET_NORMAL, "top", 2)
    configure(case, 2, bx, by, SCALE_ONE, SCALE_ONE, SET_NORMAL, "left", 1)
    configure(case, 3, bx, by, SCALE_HALF, SCALE_HALF, SET_NORMAL)
    for step in range(4):
        probe_block(case, 0b1111, bx + step % 2, by + step // 2, f"fixed windows, step {step}", counts)

    # Keep the refiner behind the search, so that both job entries hold counts
    sides = (("left", 1), ("top", 6), ("right", 2), ("bottom", 3))
    for ref, (side, distance) in enumerate(sides):
        configure(case, ref, bx, by, SCALE_ONE, SCALE_TWO, SET_NORMAL, side, distance)
    for step in range(6):
        probe_block(case, 0b1111, bx, by, f"refiner behind, step {step}", counts)
    case.segment_end()

    # Configure every reference again and search clipped windows after the segment end
    bx, by = 22, 11
    for ref, (scale_x, scale_y, fset), (name, side, distance) in zip(range(4), RATIOS[3:], CLIPS[3:]):
        configure(case, ref, bx, by, scale_x, scale_y, fset, side, distance)
    for step in range(3):
        if step:
            for ref in range(4):
                side, distance = CLIPS[(ref + 2 * step) % len(CLIPS)][1:]
                configure(case, ref, bx, by, *RATIOS[(ref + step) % len(RATIOS)], side, distance)
        probe_block(case, 0b1111, bx, by, f"segment 2, block {step}", counts)

    case.run()
    return case, counts


def build_random(blocks=48):
    case = Case("count_random", 0xD000, seed=79)
    counts = []
    sides = (None, "left", "right", "top", "bottom", "corner")

    # Draw a ratio, a block and a window placement for every reference of every block
    for number in range(blocks):
        bx = case.random.randrange(24, 200)
        by = case.random.randrange(8, 100)
        mask = case.random.randrange(1, 16)
        for ref in range(4):
            if mask >> ref & 1:
                scale_x = case.random.randrange(8192, 32769)
                scale_y = case.random.randrange(8192, 32769)
                side = case.random.choice(sides)
                distance = case.random.randrange(1, 4) if side in ("left", "right") else case.random.randrange(1, 30)
                fset = case.random.randrange(3)
                configure(case, ref, bx, by, scale_x, scale_y, fset, side, distance)
        probe_block(case, mask, bx, by, f"random block {number}", counts)

    case.run()
    return case, counts


def write(case, counts, folder, plain):
    with tempfile.TemporaryDirectory() as scratch:
        case.write(scratch)
        count_expect.merge(os.path.join(scratch, case.name), os.path.join(folder, case.name))
    if plain:
        case.write(plain)
    values = sorted({value for _, _, value, _ in counts})
    print(f"{case.name}: {len(case.headers)} blocks, {len(counts)} results, counts {values}")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: count_probe.py FOLDER [FOLDER_WITHOUT_COUNTS]")
    folder = sys.argv[1]
    plain = sys.argv[2] if len(sys.argv) == 3 else None
    print("count_probe: generating", flush=True)
    case, counts = build()
    for number, ref, value, note in counts:
        trace = case.trace(number, ref)
        print(f"  block {number:2d} ref {ref}: count {value:3d}, none {trace.result.none}  {note}")
    write(case, counts, folder, plain)
    print("count_random: generating", flush=True)
    write(*build_random(), folder, plain)


if __name__ == "__main__":
    main()
