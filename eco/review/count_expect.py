#!/usr/bin/env python3
# Result count of release 1.1

import argparse
import os
import sys

SEGMENT_MARK = (1 << 64) - 1
COUNT_LOW = 16
COUNT_MASK = 0x1FF << COUNT_LOW
NONE_BIT = 1 << 25

OP_BEAT = 0x00
OP_SEGMENT = 0x02
OP_END = 0xFF


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def position(h, scale):
    return (h * scale + 1024) // 2048


def sample_int(h, scale):
    return position(h, scale) >> 4


def inside(config, x0, y0, cx2, cy2):
    scale_x, scale_y, org_col, org_row = config
    col_lo = sample_int(2 * x0 + cx2, scale_x) - 3
    col_hi = sample_int(2 * (x0 + 15) + cx2, scale_x) + 4
    row_lo = sample_int(2 * y0 + cy2, scale_y) - 3
    row_hi = sample_int(2 * (y0 + 15) + cy2, scale_y) + 4
    return (col_lo >= 16 * org_col and col_hi <= 16 * org_col + 127
            and row_lo >= org_row and row_hi <= org_row + 63)


def count(config, bx, by):
    if config is None:
        return 0
    x0 = 16 * bx
    y0 = 16 * by
    return sum(inside(config, x0, y0, 2 * dx, 2 * dy) for dy in range(-4, 4) for dx in range(-16, 16))


def read_hex(path):
    values = []
    with open(path) as stream:
        for line in stream:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


# Walk the stimulus as the engine does and list (tag, ref, count) per result
def expected_counts(stim):
    configs = [None] * 4
    rows_left = 0
    header = None
    results = []
    for item in stim:
        op = bits(item, 136, 8)
        beat = bits(item, 0, 128)
        if op == OP_SEGMENT:
            configs = [None] * 4
            results.append(None)
            continue
        if op == OP_END:
            break
        if op != OP_BEAT:
            continue
        if rows_left > 0:
            rows_left -= 1
            if rows_left == 0:
                mask, tag, bx, by = header
                for ref in range(4):
                    if mask >> ref & 1:
                        results.append((tag, ref, count(configs[ref], bx, by)))
            continue
        kind = bits(beat, 124, 4)
        if kind == 1:
            ref = bits(beat, 120, 2)
            configs[ref] = (bits(beat, 96, 16), bits(beat, 80, 16), bits(beat, 64, 9), bits(beat, 48, 13))
        elif kind == 2:
            header = (bits(beat, 112, 4), bits(beat, 96, 16), bits(beat, 80, 10), bits(beat, 64, 10))
            rows_left = 16
    return results


def merge(case_in, case_out=None):
    stim = read_hex(os.path.join(case_in, "stim.hex"))
    words = read_hex(os.path.join(case_in, "expect.hex"))
    counts = expected_counts(stim)
    if len(counts) != len(words):
        sys.exit(f"{case_in}: {len(counts)} results from the stimulus, {len(words)} in expect.hex")

    # Check that stimulus and expect.hex line up, then set bits 24:16
    merged = []
    histogram = {}
    for index, (word, entry) in enumerate(zip(words, counts)):
        if entry is None or word == SEGMENT_MARK:
            if not (entry is None and word == SEGMENT_MARK):
                sys.exit(f"{case_in}: segment marks differ at entry {index}")
            merged.append(word)
            continue
        tag, ref, value = entry
        if bits(word, 48, 16) != tag or bits(word, 46, 2) != ref:
            sys.exit(f"{case_in}: entry {index} is tag {bits(word, 48, 16):04x} ref {bits(word, 46, 2)}, "
                     f"stimulus gives tag {tag:04x} ref {ref}")
        if (value == 0) != bool(word & NONE_BIT):
            sys.exit(f"{case_in}: entry {index} has none {int(bool(word & NONE_BIT))} and count {value}")
        if case_out is None:
            if bits(word, COUNT_LOW, 9) != value:
                sys.exit(f"{case_in}: entry {index} (tag {tag:04x} ref {ref}) counts {bits(word, COUNT_LOW, 9)}, "
                         f"the window check gives {value}")
        elif word & COUNT_MASK:
            sys.exit(f"{case_in}: entry {index} already has bits 24:16 set")
        merged.append(word & ~COUNT_MASK | value << COUNT_LOW)
        histogram[value] = histogram.get(value, 0) + 1

    partial = sum(number for value, number in histogram.items() if 0 < value < 256)
    summary = (f"{len(merged)} entries, {histogram.get(256, 0)} with count 256, {partial} partial, "
               f"{histogram.get(0, 0)} with count 0")
    if case_out is None:
        print(f"{case_in}: counts agree, {summary}")
        return
    os.makedirs(case_out, exist_ok=True)
    with open(os.path.join(case_in, "stim.hex")) as source, open(os.path.join(case_out, "stim.hex"), "w") as target:
        target.write(source.read())
    with open(os.path.join(case_out, "expect.hex"), "w") as target:
        for word in merged:
            target.write(f"{word:016x}\n")
    print(f"{case_in}: {summary}")


def main():
    parser = argparse.ArgumentParser(description="Add the release 1.1 count to the expected results of cases, "
                                                 "or check the counts that they hold")
    parser.add_argument("source", help="folder of cases, each with stim.hex and expect.hex")
    parser.add_argument("--target", help="folder for the cases with counts; without it the counts are checked")
    parser.add_argument("cases", nargs="+")
    options = parser.parse_args()
    for name in options.cases:
        target = os.path.join(options.target, name) if options.target else None
        merge(os.path.join(options.source, name), target)


if __name__ == "__main__":
    main()
