#!/usr/bin/env python3
# Gacrux-ME test case generator

import os
import random
import sys

import numpy as np

import gacrux_model as model

COMMAND = "python3 model/gen_cases.py tests/cases"

SCALE_HALF = 8192
SCALE_ONE = 16384
SCALE_1_5 = 24576
SCALE_1_75 = 28672
SCALE_TWO = 32768

SET_NORMAL = 0
SET_1_5X = 1
SET_2X = 2


class CheckError(Exception):
    pass


def require(condition, text):
    if not condition:
        raise CheckError(text)


def window_origin(bx, by, scale_x, scale_y):
    x0 = 16 * bx
    y0 = 16 * by

    # Cover every candidate and neighbour with its taps, from (-33, -9) to (+31, +7) in half samples
    col_low = model.sample_floor(2 * x0 - 33, scale_x) - 3
    col_high = model.sample_floor(2 * (x0 + 15) + 31, scale_x) + 4
    row_low = model.sample_floor(2 * y0 - 9, scale_y) - 3
    row_high = model.sample_floor(2 * (y0 + 15) + 7, scale_y) + 4

    # Centre the rows in the window
    org_col = col_low // 16
    org_row = max(0, row_low - (model.WINDOW_ROWS - 1 - (row_high - row_low)) // 2)
    require(col_high < 16 * org_col + model.WINDOW_COLUMNS and row_low >= org_row
            and row_high < org_row + model.WINDOW_ROWS, f"no window fits block ({bx}, {by})")
    return org_col, org_row


class Case:
    def __init__(self, name, tag_base, seed):
        self.name = name
        self.tag_base = tag_base
        self.random = random.Random(seed)
        self.lines = []
        self.configs = [None] * 4
        self.pictures = [0] * 4
        self.headers = []
        self.configs_seen = []
        self.pictures_seen = []
        self.samples = []
        self.truth = {}
        self.traces = []
        self.results = []

    # Stimulus items
    def comment(self, text):
        self.lines.append(text)

    def beat(self, data):
        self.lines.append((model.OP_BEAT, 0, data))

    def configure(self, ref, scale_x, scale_y, org_col, org_row, fset=SET_NORMAL, newpic=0, reserved=0):
        config = model.Config(ref, scale_x, scale_y, org_col, org_row, fset, newpic)
        self.configs[ref] = config
        self.beat(model.encode_config(config, reserved))
        return config

    def place(self, ref, bx, by, scale_x, scale_y=None, fset=SET_NORMAL, newpic=0):
        scale_y = scale_x if scale_y is None else scale_y
        org_col, org_row = window_origin(bx, by, scale_x, scale_y)
        return self.configure(ref, scale_x, scale_y, org_col, org_row, fset, newpic)

    def block(self, mask, bx, by, samples, note, reserved=0):
        number = len(self.headers)
        header = model.Header(mask, self.tag_base + number, bx, by)
        self.headers.append(header)
        self.configs_seen.append(tuple(self.configs))
        self.pictures_seen.append(tuple(self.pictures))
        self.samples.append(np.asarray(samples, dtype=np.int32))
        self.comment(f"block {number}, tag {header.tag:04x}, mask {mask:04b}, bx {bx}, by {by}: {note}")
        self.beat(model.encode_header(header, reserved))
        for row in samples:
            self.beat(model.encode_row(row))
        return number

    def unknown(self, kind):
        self.beat(model.field(kind, 124, 4) | self.random.getrandbits(124))

    def switch_picture(self, ref, pic):
        self.pictures[ref] = pic
        self.lines.append((model.OP_PICTURE, ref, pic))

    def idle(self, cycles):
        self.lines.append((model.OP_IDLE, 0, cycles))

    def segment_end(self):
        self.configs = [None] * 4
        self.lines.append((model.OP_SEGMENT, 0, 0))

    # Block contents
    def picture(self, ref):
        return model.Picture(ref, self.pictures[ref])

    def cut(self, ref, bx, by, dx, dy):
        config = self.configs[ref]
        rows = [model.sample_round(16 * by + i + dy, config.scale_y) for i in range(16)]
        cols = [model.sample_round(16 * bx + j + dx, config.scale_x) for j in range(16)]
        return self.picture(ref).grid(rows, cols)

    def shifted(self, ref, bx, by, cx2, cy2):
        reader = self.picture(ref)
        config = self.configs[ref]
        samples = [[model.predict(reader, config, 16 * bx, 16 * by, cx2, cy2, i, j) for j in range(16)]
                   for i in range(16)]
        return np.array(samples, dtype=np.int32)

    def moved(self, ref, bx, by, cx2, cy2):
        if cx2 % 2 == 0 and cy2 % 2 == 0:
            return self.cut(ref, bx, by, cx2 // 2, cy2 // 2)
        return self.shifted(ref, bx, by, cx2, cy2)

    def noisy(self, samples, amplitude=2):
        noise = [[self.random.randint(-amplitude, amplitude) for _ in range(16)] for _ in range(16)]
        return np.clip(np.asarray(samples) + np.array(noise), 0, 255)

    def noise(self):
        return np.array([[self.random.randrange(256) for _ in range(16)] for _ in range(16)])

    def motion(self, mask, bx, by, ref, cx2, cy2, note=""):
        samples = self.noisy(self.moved(ref, bx, by, cx2, cy2))
        text = f"reference {ref} moved ({cx2 / 2:g}, {cy2 / 2:g})"
        number = self.block(mask, bx, by, samples, f"{text}, {note}" if note else text)
        self.truth[number] = (ref, cx2, cy2)
        return number

    def probe(self, mask, bx, by, samples):
        header = model.Header(mask, 0, bx, by)
        return model.search_block(header, samples, self.configs, self.pictures)

    def trial(self, number, mask, configs=None, pictures=None):
        header = self.headers[number]
        header = model.Header(mask, header.tag, header.bx, header.by)
        configs = configs or self.configs_seen[number]
        pictures = pictures or self.pictures_seen[number]
        return model.search_block(header, self.samples[number], configs, pictures)

    # Model run and files
    def run(self):
        items = [line for line in self.lines if isinstance(line, tuple)]
        items.append((model.OP_END, 0, 0))
        self.check_host_rules()
        engine = model.Model()
        self.results = engine.run(items)
        self.traces = engine.traces
        require(engine.blocks == len(self.headers), "model and generator count different blocks")

    def configs_at(self, number, ref):
        return self.configs_seen[number][ref]

    def check_host_rules(self):
        switched = set()
        rows = 0
        for line in self.lines:
            if not isinstance(line, tuple):
                continue
            op, arg, data = line
            if op == model.OP_PICTURE:
                switched.add(arg)
            if op != model.OP_BEAT:
                continue

            # Skip block rows
            if rows:
                rows -= 1
                continue

            # Hold configurations and blocks to the host rules
            kind = model.beat_type(data)
            if kind == model.TYPE_CONFIG:
                config = model.decode_config(data)
                require(SCALE_HALF <= config.scale_x <= SCALE_TWO and SCALE_HALF <= config.scale_y <= SCALE_TWO,
                        f"scale out of range in {config}")
                require(config.org_col + 7 <= 511 and config.org_row + 63 <= 8191,
                        f"window outside the picture in {config}")
                if config.newpic:
                    switched.discard(config.ref)
            elif kind == model.TYPE_HEADER:
                header = model.decode_header(data)
                used = {ref for ref in range(4) if header.mask >> ref & 1}
                require(not used & switched, f"block {header.tag:04x} uses a new picture without a configuration")
                rows = 16

    def trace(self, number, ref):
        for trace in self.traces:
            if trace.block == number and trace.ref == ref:
                return trace
        raise CheckError(f"block {number} has no result for reference {ref}")

    def check_truth(self):
        for number, (ref, cx2, cy2) in self.truth.items():
            trace = self.trace(number, ref)
            require(trace.result.none == 0, f"block {number} found no candidate")
            if cx2 % 2 == 0 and cy2 % 2 == 0:
                found = (trace.search.dx, trace.search.dy)
                require(found == (cx2 // 2, cy2 // 2), f"block {number} found {found}")
            else:
                found = (trace.result.mv_x, trace.result.mv_y)
                require(found == (8 * cx2, 8 * cy2), f"block {number} found {found}")

    def write(self, folder):
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        header = f"// Generated by {COMMAND}, do not edit\n"

        with open(os.path.join(path, "stim.hex"), "w") as stream:
            stream.write(header)
            for line in self.lines:
                if isinstance(line, tuple):
                    stream.write(model.format_stim(*line) + "\n")
                else:
                    stream.write(f"// {line}\n")
            stream.write(model.format_stim(model.OP_END, 0, 0) + "\n")

        # Label each block's results
        with open(os.path.join(path, "expect.hex"), "w") as stream:
            stream.write(header)
            traces = iter(self.traces)
            block = None
            for word in self.results:
                if word != model.SEGMENT_MARK:
                    trace = next(traces)
                    if trace.block != block:
                        block = trace.block
                        stream.write(f"// block {block}\n")
                stream.write(f"{word:016x}\n")


def report(case, text):
    print(f"  {case.name}: {text}", flush=True)


def workload():
    case = Case("workload", 0x1A00, seed=11)
    by = 6

    # Step along one row, moving every window one word right before each block
    for step in range(14):
        bx = 3 + step
        for ref in range(4):
            case.place(ref, bx, by, SCALE_ONE)
        ref = step % 4
        dx = case.random.randrange(-14, 14)
        dy = case.random.randrange(-3, 3)
        cx2, cy2 = 2 * dx, 2 * dy
        if step % 3 == 1:
            cx2 += case.random.choice((-1, 1))
        elif step % 3 == 2:
            cy2 += case.random.choice((-1, 1))
        case.motion(0xF, bx, by, ref, cx2, cy2)

    case.run()
    case.check_truth()
    require(len(case.results) == 56 and all(trace.result.none == 0 for trace in case.traces),
            "every block must give four results")
    for number in range(1, 14):
        for ref in range(4):
            step = case.configs_at(number, ref).org_col - case.configs_at(number - 1, ref).org_col
            require(step == 1, f"block {number} must follow a move of one word")
    report(case, "14 blocks of four 1:1 references, every window moved one word before each block")
    return case


def winner_block(case, ref, bx, by, index):
    """Add a block whose refinement keeps one neighbour ahead of every other candidate."""
    offset_x, offset_y = model.NEIGHBOURS[index]
    for dx, dy in ((5, 1), (-7, -2), (10, 0), (-3, 2), (2, -1), (-11, 1), (8, -3), (-1, 0), (12, 2), (-5, -1), (0, 1),
                   (7, -2), (-9, 0), (3, 2), (-13, -1), (13, 0)):
        cx2 = 2 * dx + offset_x
        cy2 = 2 * dy + offset_y
        samples = case.noisy(case.shifted(ref, bx, by, cx2, cy2), 1)
        trace = case.probe(1 << ref, bx, by, samples)[0]
        if trace.search is None or (trace.search.dx, trace.search.dy) != (dx, dy):
            continue
        costs = [cost for cost in trace.costs if cost is not None]
        if trace.costs[index] == min(costs) and costs.count(min(costs)) == 1:
            return case.block(1 << ref, bx, by, samples, f"reference {ref} moved ({cx2 / 2:g}, {cy2 / 2:g})")
    raise CheckError(f"neighbour {index} never wins at block ({bx}, {by})")


def ratios():
    case = Case("ratios", 0x2B00, seed=23)

    # Configure the four ratios around each block
    def around(bx, by):
        case.place(0, bx, by, SCALE_TWO, fset=SET_2X)
        case.place(1, bx, by, SCALE_HALF)
        case.place(2, bx, by, SCALE_1_5, fset=SET_1_5X)
        case.place(3, bx, by, SCALE_1_75, fset=SET_2X)

    around(5, 4)
    case.motion(0xF, 5, 4, 0, 2 * 3, 2 * -3, "odd row at 2:1")
    around(6, 4)
    case.motion(0xF, 6, 4, 1, 2 * -5, 2 * 1, "odd row at 1:2")
    around(7, 5)
    case.motion(0xF, 7, 5, 2, 2 * 4 + 1, 2 * -1)
    around(8, 5)
    case.motion(0xF, 8, 5, 3, 2 * -7, 2 * 2 + 1)
    around(9, 6)
    case.motion(0xF, 9, 6, 0, 2 * -2 - 1, 2 * 3)
    around(10, 6)
    case.motion(0xF, 10, 6, 1, 2 * 6, 2 * -2 - 1)

    # Mix the ratios across and down
    case.place(0, 11, 7, SCALE_ONE)
    case.place(1, 11, 7, SCALE_ONE, SCALE_TWO)
    case.place(2, 11, 7, SCALE_1_5, fset=SET_1_5X)
    case.place(3, 11, 7, SCALE_TWO, SCALE_ONE, fset=SET_2X)
    case.motion(0xF, 11, 7, 1, 2 * 9, 2 * -1, "odd row at 1:1 across, 2:1 down")
    case.motion(0xF, 11, 7, 3, 2 * -11, 2 * 3, "odd row at 2:1 across, 1:1 down")
    case.motion(0xF, 11, 7, 0, 2 * 13, 2 * -3, "odd row at 1:1")
    case.motion(0xF, 11, 7, 1, 2 * 2 + 1, 2 * 1)
    case.block(0xF, 11, 7, case.noise(), "noise")

    # Drive every cost accumulator high and low, on a bright and on a dark part of the 1:2 reference
    checker = np.indices((16, 16)).sum(axis=0) % 2 * 255
    extremes = []
    around(20, 10)
    extremes.append(case.motion(0xF, 20, 10, 1, 2 * 3, 2 * -1, "bright reference at 1:2"))
    extremes.append(case.block(0xF, 20, 10, np.zeros((16, 16)), "black"))
    around(7, 13)
    extremes.append(case.motion(0xF, 7, 13, 1, 2 * -4, 2 * 2, "dark reference at 1:2"))
    extremes.append(case.block(0xF, 7, 13, np.full((16, 16), 255), "white"))
    extremes.append(case.block(0xF, 7, 13, checker, "checkerboard"))
    extremes.append(case.block(0xF, 7, 13, 255 - case.moved(0, 7, 13, 2 * 5, 2 * -2), "reference 0 inverted"))

    # Use scale factors that are no multiple of 1/16, so that every phase occurs, with each neighbour winning and with
    # candidates tied across rows
    irregular = []
    for ref, bx, by, scale_x, scale_y, fset in ((0, 13, 9, 20011, 12979, SET_1_5X), (2, 15, 8, 27001, 18917, SET_2X),
                                                 (3, 22, 6, 12011, 21001, SET_NORMAL)):
        case.place(ref, bx, by, scale_x, scale_y, fset=fset)
        for index in range(1, 5):
            irregular.append((winner_block(case, ref, bx, by, index), ref, index))
        pairs = [((dx, dy), (dx + 1, dy + 1)) for dx in (-12, -14, 3, -10, 9, -6) for dy in (-2, 0, 1, -3)]
        for _ in range(2):
            samples, early, late = integer_tie(case, ref, bx, by, pairs)
            case.block(1 << ref, bx, by, samples, f"tie of {early} and {late} across rows")
            pairs.remove((early, late))

    case.run()
    case.check_truth()
    for number, header in enumerate(case.headers):
        for config in case.configs_seen[number]:
            require(config.scale_x != SCALE_TWO or config.org_col == 2 * header.bx - 3,
                    f"block {number} has a 2:1 origin off the rule")

    # Show every phase and each neighbour winning at the irregular scales
    for number, ref, index in irregular:
        trace = case.trace(number, ref)
        offset_x, offset_y = model.NEIGHBOURS[index]
        require((trace.result.mv_x - 16 * trace.search.dx, trace.result.mv_y - 16 * trace.search.dy)
                == (8 * offset_x, 8 * offset_y), f"block {number} must keep neighbour {index}")
    phases = {model.sample_phase(2 * (16 * case.headers[number].bx + j) + 2 * case.trace(number, ref).search.dx - 1,
                                 case.configs_at(number, ref).scale_x)
              for number, ref, _ in irregular for j in range(0, 16, 2)}
    require(len(phases) == 16, "the left neighbours miss a phase")
    report(case, f"blocks {irregular[0][0]} to {irregular[-1][0] + 2} at irregular scales, left neighbour phases all 16")

    # Show an odd best row at vertical ratios 1/2, 1 and 2
    for scale in (SCALE_HALF, SCALE_ONE, SCALE_TWO):
        odd = [number for number, (ref, _, cy2) in case.truth.items()
               if case.trace(number, ref).search.dy % 2 and cy2 % 2 == 0
               and case.configs_at(number, ref).scale_y == scale]
        require(odd, f"no best at an odd row at vertical scale {scale}")
        report(case, f"best at an odd row at vertical scale {scale} in block {odd[0]}")

    # Show half-sample results at several ratios
    half = sorted({(trace.block, trace.ref) for trace in case.traces
                   if trace.result.none == 0 and (trace.result.mv_x % 16 or trace.result.mv_y % 16)})
    scales = {(case.configs_at(number, ref).scale_x, case.configs_at(number, ref).scale_y) for number, ref in half}
    require(len(scales) >= 5, "half-sample results at too few ratios")
    report(case, f"{len(half)} half-sample results over {len(scales)} ratio pairs")

    # Show costs near both ends of the 16-bit range at every ratio
    for ref in range(4):
        costs = [trace.result.cost for trace in case.traces if trace.ref == ref and trace.result.none == 0]
        sads = [case.trace(number, ref).search.sad for number in extremes]
        require(min(costs) < 1024 and max(costs) >= 24576 and max(sads) >= 24576,
                f"reference {ref} lacks small or large costs")
        report(case, f"reference {ref} costs {min(costs)} to {max(costs)}, best SAD up to {max(sads)}")

    dx_values = {case.trace(number, ref).search.dx for number, (ref, _, _) in case.truth.items()}
    require(len(dx_values) >= 6, "too few distinct best dx")
    report(case, f"{len(case.headers)} blocks, best dx values {sorted(dx_values)}")
    return case


def stream():
    case = Case("stream", 0x3C00, seed=37)
    garbage = case.random.getrandbits(128)

    # Open with unknown beats and configurations with reserved bits set
    case.unknown(0x0)
    case.configure(0, SCALE_ONE, SCALE_ONE, 9, 80, reserved=garbage)
    case.unknown(0x3)
    case.place(1, 12, 6, SCALE_TWO, fset=3)
    case.motion(0b1011, 12, 6, 0, 2 * 2, 2 * -1, "reference 3 not configured")
    case.unknown(0xF)

    # Drop two mask-zero blocks ahead of a normal one
    case.block(0b0000, 12, 6, case.noise(), "mask zero")
    case.block(0b0000, 13, 6, case.noise(), "mask zero", reserved=garbage)
    in_flight = case.motion(0b0011, 12, 6, 1, 2 * -6, 2 * 2)

    # Change the scale at an unchanged origin while the last block is in flight
    old = case.configs[0]
    new = case.configure(0, SCALE_TWO, SCALE_TWO, 9, 80, fset=SET_2X)
    scaled = case.motion(0b0001, 6, 3, 0, 2 * 5, 2 * -2, "scale changed at the same origin")

    # Move the window of reference 1 one word right with no block behind it, so that its refill can still be running
    # at the picture switch
    last = case.configs[1]
    case.configure(1, last.scale_x, last.scale_y, last.org_col + 1, last.org_row, last.fset)

    # Switch the picture behind reference 1
    case.switch_picture(1, 5)
    case.configure(1, last.scale_x, last.scale_y, last.org_col, last.org_row, last.fset, newpic=1)
    switched = case.motion(0b0010, 12, 6, 1, 2 * 7, 2 * 1, "new picture")

    # Configure reference 3 at last and use a mask with gaps
    case.place(3, 14, 6, SCALE_ONE)
    case.place(1, 14, 6, SCALE_TWO, fset=3)
    case.motion(0b1010, 14, 6, 3, 2 * -9, 2 * 3, "mask with gaps")

    # Send two configurations of one reference back to back
    case.place(2, 9, 3, SCALE_1_5, fset=SET_1_5X)
    case.place(2, 6, 3, SCALE_1_5, fset=SET_1_5X)
    case.idle(20)
    samples = case.noisy(case.moved(2, 6, 3, 2 * 3, 2 * -3))
    for row, value in zip(range(4), (0x12, 0x1F, 0x20, 0x2C)):
        samples[row][15] = value
    lookalike = case.block(0b0101, 6, 3, samples, "reference 2 moved (3, -3), rows that begin like packet beats")
    case.truth[lookalike] = (2, 2 * 3, 2 * -3)

    # Finish with all four references
    case.place(1, 6, 3, SCALE_TWO, fset=SET_2X)
    case.place(3, 6, 3, SCALE_ONE)
    case.block(0xF, 6, 3, case.noise(), "noise")
    case.motion(0xF, 6, 3, 3, 2 * 8, 2 * -2 - 1)

    case.run()
    case.check_truth()
    require(case.trace(0, 3).result.none == 1, "an unconfigured reference must give none")
    require(not any(trace.block in (1, 2) for trace in case.traces), "mask-zero blocks must give no result")

    # Show that the new scale and the new picture change results
    require(old.org_col == new.org_col and old.org_row == new.org_row and old.scale_x != new.scale_x,
            "the scale change must keep the origin")
    early = case.trial(in_flight, 0b0001, configs=[new] * 4)
    require(early[0].result != case.trace(in_flight, 0).result, "the new scale gives the same result early")
    stale = case.trial(scaled, 0b0001, configs=[old] * 4)
    require(stale[0].result != case.trace(scaled, 0).result, "the old scale gives the same result")
    earlier = case.trial(switched, 0b0010, pictures=[0] * 4)
    require(earlier[0].result != case.trace(switched, 1).result, "the old picture gives the same result")

    # Show row beats that would decode as packets
    kinds = {model.beat_type(model.encode_row(row)) for row in case.samples[lookalike]}
    require({model.TYPE_CONFIG, model.TYPE_HEADER} <= kinds, "no row beat looks like a packet beat")
    report(case, f"block 0 gives none for reference 3, blocks 1 and 2 have mask zero, "
                 f"block {scaled} follows a scale change at the same origin, block {switched} a new picture")
    return case


def halfway(first, second):
    """Samples between two blocks, at equal total distance from both, or None when the distance is odd."""
    difference = second - first
    if int(np.abs(difference).sum()) % 2:
        return None
    step = np.sign(difference) * (np.abs(difference) // 2)

    # Give every second odd difference one more step
    odd = np.flatnonzero(np.abs(difference) % 2)
    extra = np.zeros(difference.size, dtype=np.int64)
    extra[odd[::2]] = 1
    return first + step + np.sign(difference) * extra.reshape(difference.shape)


def integer_tie(case, ref, bx, by, pairs):
    for early, late in pairs:
        samples = halfway(case.cut(ref, bx, by, *early), case.cut(ref, bx, by, *late))
        if samples is None:
            continue
        search = case.probe(1 << ref, bx, by, samples)[0].search
        if search.ties >= 2 and (search.dx, search.dy) == early:
            return samples, early, late
    raise CheckError(f"no integer tie among {pairs}")


def refinement_tie(case, ref, bx, by, first, second):
    for dx, dy in ((3, 1), (-5, -2), (7, 0), (-2, 2), (10, -1), (-9, 1)):
        samples = case.cut(ref, bx, by, dx, dy)
        neighbours = [case.shifted(ref, bx, by, 2 * dx + offset_x, 2 * dy + offset_y)
                      for offset_x, offset_y in (model.NEIGHBOURS[first], model.NEIGHBOURS[second])]
        even = halfway(neighbours[0][::2, ::2], neighbours[1][::2, ::2])
        if even is None:
            continue
        samples[::2, ::2] = even
        trace = case.probe(1 << ref, bx, by, samples)[0]
        costs = [cost for cost in trace.costs if cost is not None]
        if ((trace.search.dx, trace.search.dy) == (dx, dy)
                and trace.costs[first] == trace.costs[second] == min(costs)):
            return samples, (dx, dy)
    raise CheckError("no refinement tie found")


# Window sides as (far side, index of the footprint bound)
EDGE_SIDES = {"left": (0, 2), "right": (1, 3), "top": (0, 0), "bottom": (1, 1)}
NEIGHBOUR_NAMES = ("centre", "left", "right", "up", "down")


def edge_block(case, ref, bx, by, scale, fset, index, side):
    """Place a window side on a winning neighbour's footprint, or as near as the centre allows."""
    far, bound = EDGE_SIDES[side]
    offset_x, offset_y = model.NEIGHBOURS[index]
    x0 = 16 * bx
    y0 = 16 * by
    org_col, org_row = window_origin(bx, by, scale, scale)
    anywhere = model.Config(ref, scale, scale, 0, 0)
    for dx, dy in ((9, 1), (-7, -2), (4, 2), (-12, 0), (12, -1), (-3, 1), (6, -3), (-10, 2), (2, 0), (-5, -1),
                   (7, 0), (-8, 1), (11, 2), (-1, -1), (5, 1), (-14, 0), (1, 2), (-6, -3), (10, 0), (3, -1)):
        cx2 = 2 * dx + offset_x
        cy2 = 2 * dy + offset_y
        bounds = (model.footprint(anywhere, x0, y0, cx2, cy2)[bound], model.footprint(anywhere, x0, y0, 2 * dx, 2 * dy)[bound])
        edge = max(bounds) if far else min(bounds)

        # Put the window side on the outer of the two footprints
        if bound >= 2:
            if (edge + far) % 16:
                continue
            column = (edge + 1) // 16 - 8 if far else edge // 16
            row = org_row
        else:
            column = org_col
            row = edge - 63 if far else edge
        if column < 0 or row < 0:
            continue
        config = model.Config(ref, scale, scale, column, row, fset)
        if not (model.inside(config, x0, y0, cx2, cy2) and model.inside(config, x0, y0, 2 * dx, 2 * dy)):
            continue

        # Keep the block only when the model refines to that neighbour, ahead of every other candidate
        case.configs[ref] = config
        for _ in range(4):
            samples = case.noisy(case.shifted(ref, bx, by, cx2, cy2), 1)
            trace = case.probe(1 << ref, bx, by, samples)[0]
            costs = [cost for cost in trace.costs if cost is not None]
            if ((trace.search.dx, trace.search.dy) == (dx, dy) and trace.costs[index] == min(costs)
                    and costs.count(min(costs)) == 1):
                case.configure(ref, scale, scale, column, row, fset)
                text = f"{NEIGHBOUR_NAMES[index]} neighbour at the {side} side of the window"
                number = case.block(1 << ref, bx, by, samples, f"reference {ref} moved ({cx2 / 2:g}, {cy2 / 2:g}), {text}")
                return number, (dx, dy, index, side)
    return None


def edges():
    case = Case("edges", 0x4D00, seed=41)

    # Search at the picture origin with windows at origin 0
    case.configure(0, SCALE_ONE, SCALE_ONE, 0, 0)
    case.configure(1, SCALE_1_5, SCALE_1_5, 0, 0, fset=SET_1_5X)
    case.block(0b0011, 0, 0, case.noisy(case.moved(1, 0, 0, 0, 0)), "reference 1 moved (0, 0), outside the window")

    # Search at the far picture corner
    case.configure(0, SCALE_ONE, SCALE_ONE, 504, 8128)
    case.motion(0b0001, 511, 511, 0, 2 * -6, 2 * -4, "far picture corner")

    # Place a 2:1 window one word off on each side
    _, org_row = window_origin(8, 4, SCALE_TWO, SCALE_TWO)
    case.configure(2, SCALE_TWO, SCALE_TWO, 2 * 8 - 2, org_row, fset=SET_2X)
    left_off = case.block(0b0100, 8, 4, case.noisy(case.moved(2, 8, 4, 2 * -15, 2 * 1)),
                          "reference 2 moved (-15, 1), window one word right")
    case.configure(2, SCALE_TWO, SCALE_TWO, 2 * 8 - 4, org_row, fset=SET_2X)
    right_off = case.block(0b0100, 8, 4, case.noisy(case.moved(2, 8, 4, 2 * 15, 2 * -2)),
                           "reference 2 moved (15, -2), window one word left")

    # Jump the window and find the best at dx = 15
    before = case.place(3, 20, 10, SCALE_ONE)
    case.motion(0b1000, 20, 10, 3, 2 * 4, 2 * 1)
    after = case.place(3, 44, 16, SCALE_ONE)
    jump = case.motion(0b1000, 44, 16, 3, 2 * 15 + 1, 2 * -1, "after a jump")

    # Build ties in one pass, across passes and across rows
    case.place(0, 30, 12, SCALE_ONE)
    ties = []
    # An odd distance between the two candidates allows no tie, so several pairs are offered
    in_pass = [((dx, -1), (dx + 1, -1)) for dx in (4, 2, 10, -14, -6, 12, -10)]
    across_passes = [((-1, dy), (0, dy)) for dy in (2, -3, 0, 1, -1, 3, -2, -4)]
    across_rows = [((dx, 0), (dx, 1)) for dx in (-6, 5, -11, 12, 1, -2, 9)]
    for pairs, where in ((in_pass, "in one pass"), (across_passes, "across passes"), (across_rows, "across rows")):
        samples, early, late = integer_tie(case, 0, 30, 12, pairs)
        ties.append(case.block(0b0001, 30, 12, samples, f"tie of {early} and {late} {where}"))

    # Tie each SAD column with the next one a row down, so that a change to either cost moves the result. Beside each
    # other on one row, both candidates would refine to the same half sample between them.
    for column in range(15):
        pairs = [((dx, dy), (dx + 1, dy + 1)) for dx in (column, column - 16) for dy in (-1, 1, 0, -3, 2, -2, -4)]
        samples, early, late = integer_tie(case, 0, 30, 12, pairs)
        ties.append(case.block(0b0001, 30, 12, samples, f"tie of {early} and {late} in columns {column} and {column + 1}"))
    samples, position = refinement_tie(case, 0, 30, 12, 1, 2)
    refined = case.block(0b0001, 30, 12, samples, f"refinement tie of left and right at {position}")

    # Leave no candidate inside a configured window
    top = model.sample_floor(2 * (16 * 12 + 3), SCALE_1_5) - 3 + 1
    case.configure(1, SCALE_1_5, SCALE_1_5, window_origin(30, 12, SCALE_1_5, SCALE_1_5)[0], top, fset=SET_1_5X)
    empty = case.motion(0b0011, 30, 12, 0, 2 * -3, 2 * 2, "no candidate for reference 1")

    # Finish with flat content
    case.place(1, 30, 12, SCALE_1_5, fset=SET_1_5X)
    case.block(0b0011, 30, 12, np.full((16, 16), 128), "flat")

    # Let each neighbour win at each side of the window, at 1:1 and at 2:1
    edge_blocks = []
    for ref, bx, by, scale, fset in ((0, 36, 14, SCALE_ONE, SET_NORMAL), (2, 18, 9, SCALE_TWO, SET_2X)):
        for index in range(1, 5):
            for side in EDGE_SIDES:
                placed = edge_block(case, ref, bx, by, scale, fset, index, side)
                if placed:
                    edge_blocks.append((ref,) + placed)

    case.run()
    case.check_truth()

    # Show skipped candidates at the picture edges
    require(not model.inside(case.configs_at(0, 1), 0, 0, 0, 0), "dx = 0 must be outside at x0 = 0")
    require(case.trace(0, 0).search.taken == 13 and case.trace(0, 1).search.taken == 28
            and case.trace(0, 1).search.dx >= 2, "block 0 must skip candidates")
    require(case.trace(1, 0).search.taken == 13, "block 1 must skip candidates")
    report(case, "block 0 keeps 13 and 28 of 256 candidates, block 1 keeps 13")

    # Show the 2:1 windows one word off
    for number, truth, taken in ((left_off, (-15, 1), 240), (right_off, (15, -2), 248)):
        search = case.trace(number, 2).search
        config = case.configs_at(number, 2)
        require(not model.inside(config, 128, 64, 2 * truth[0], 2 * truth[1]), f"block {number} must skip {truth}")
        require(search.taken == taken and (search.dx, search.dy) != truth, f"block {number} must skip {truth}")
        report(case, f"block {number} skips the true motion {truth} and finds ({search.dx}, {search.dy})")

    # Show the jump
    require(abs(after.org_col - before.org_col) >= 8, "the window must jump")
    trace = case.trace(jump, 3)
    require(trace.search.dx == 15 and trace.result.mv_x == 248, "the best after the jump must be at dx = 15")
    report(case, f"block {jump} finds dx = 15 and mv_x = 248 after a jump of "
                 f"{after.org_col - before.org_col} words")

    # Show the ties
    for number in ties:
        search = case.trace(number, 0).search
        require(search.ties >= 2, f"block {number} must hold a tie")
        report(case, f"block {number} ties {search.ties} candidates at SAD {search.sad}, keeps ({search.dx}, {search.dy})")
    trace = case.trace(refined, 0)
    require(trace.costs[1] == trace.costs[2] == trace.result.cost and trace.result.mv_x % 16 == 8,
            "the refinement tie must keep the left neighbour")
    report(case, f"block {refined} ties left and right at cost {trace.result.cost}, keeps the left")

    require(case.trace(empty, 1).result.none == 1, "block {empty} must give none")
    report(case, f"block {empty} gives none for reference 1")

    # Show each winning neighbour at its window side, on it wherever the centre allows and on it in its own direction
    own = {1: "left", 2: "right", 3: "top", 4: "bottom"}
    placed = {(case.configs_at(number, ref).scale_x, index, side) for ref, number, (_, _, index, side) in edge_blocks}
    require(len([key for key in placed if key[0] == SCALE_ONE]) == 16, "every neighbour must meet every side at 1:1")
    require({(SCALE_TWO, index, side) for index, side in own.items()} <= placed,
            "every neighbour must meet its own side at 2:1")
    for ref, number, (dx, dy, index, side) in edge_blocks:
        far, bound = EDGE_SIDES[side]
        config = case.configs_at(number, ref)
        header = case.headers[number]
        offset_x, offset_y = model.NEIGHBOURS[index]
        cx2 = 2 * dx + offset_x
        cy2 = 2 * dy + offset_y
        found = model.footprint(config, 16 * header.bx, 16 * header.by, cx2, cy2)[bound]
        centre = model.footprint(config, 16 * header.bx, 16 * header.by, 2 * dx, 2 * dy)[bound]
        if bound >= 2:
            edge = 16 * config.org_col + (model.WINDOW_COLUMNS - 1 if far else 0)
        else:
            edge = config.org_row + (model.WINDOW_ROWS - 1 if far else 0)
        gap = abs(edge - found)
        trace = case.trace(number, ref)
        name = NEIGHBOUR_NAMES[index]
        require(edge in (found, centre) and gap <= 1, f"block {number} must put the {name} neighbour at the {side} side")
        require(own[index] != side or gap == 0, f"block {number} must put the {name} neighbour on the {side} side")
        require((trace.result.mv_x, trace.result.mv_y) == (8 * cx2, 8 * cy2), f"block {number} must keep the {name} neighbour")
        costs = [cost for cost in trace.costs if cost is not None]
        require(costs.count(trace.result.cost) == 1, f"block {number} must keep the {name} neighbour alone")
        report(case, f"block {number} keeps the {name} neighbour {gap} from the {side} side at scale {config.scale_x}, "
                     f"cost {trace.result.cost} against {sorted(costs)[1]}")
    return case


def rounding_gap(case, number, ref, cx2, cy2, i, j):
    """Signed distance of a filter sum from the nearest sum at which the rounded prediction steps."""
    header = case.headers[number]
    reader = model.Picture(ref, case.pictures_seen[number][ref])
    total = model.filter_sum(reader, case.configs_at(number, ref), 16 * header.bx, 16 * header.by, cx2, cy2, i, j)
    return total % 4096 - 2048


def rounding_block(case, ref, bx, by, dx, dy, index):
    """Add a block that the given neighbour of (dx, dy) wins alone."""
    offset_x, offset_y = model.NEIGHBOURS[index]
    cx2 = 2 * dx + offset_x
    cy2 = 2 * dy + offset_y
    shifted = case.shifted(ref, bx, by, cx2, cy2)

    # Draw the noise again until the neighbour wins
    for _ in range(8):
        samples = case.noisy(shifted, 1)
        trace = case.probe(1 << ref, bx, by, samples)[0]
        costs = [cost for cost in trace.costs if cost is not None]
        if ((trace.search.dx, trace.search.dy) == (dx, dy) and trace.costs[index] == min(costs)
                and costs.count(min(costs)) == 1):
            text = f"reference {ref} moved ({cx2 / 2:g}, {cy2 / 2:g}), sums near rounding steps"
            return case.block(1 << ref, bx, by, samples, text)
    raise CheckError(f"neighbour {index} of ({dx}, {dy}) never wins alone")


def single():
    case = Case("single", 0x5E00, seed=53)

    # Alternate one 2:1 reference with 1:1 ones, one reference a block
    case.place(0, 8, 5, SCALE_TWO, fset=SET_2X)
    for ref in (1, 2, 3):
        case.place(ref, 8, 5, SCALE_ONE)
    blocks = ((0, 8, 2 * 3, 2 * -1), (1, 9, 2 * -4, 2 * 2), (2, 10, 2 * 6, 2 * 0), (3, 11, 2 * -12, 2 * -3),
              (0, 8, 2 * -2 - 1, 2 * 1), (1, 10, 2 * 11 + 1, 2 * -2), (0, 8, 2 * 9, 2 * 2), (2, 9, 2 * -7, 2 * -1 + 1))
    for ref, bx, cx2, cy2 in blocks:
        case.motion(1 << ref, bx, 5, ref, cx2, cy2)

    # Search four references at 1:1 across and 2:1 down
    for ref in range(4):
        case.place(ref, 13, 5, SCALE_ONE, SCALE_TWO)
    for step in range(4):
        dx = case.random.randrange(-14, 14)
        dy = case.random.randrange(-3, 3)
        case.motion(0xF, 13 + step, 5, step, 2 * dx + (step % 2), 2 * dy)

    # Move one window in every direction, up to and past its own size, and search where the window allows
    sweeps = (
        (3, 20, 8, SCALE_ONE, SET_NORMAL,
         ((1, 0), (2, 0), (-3, 0), (0, 5), (0, -9), (1, 3), (-2, -4), (2, -6), (-1, 7), (0, 0), (7, 0), (-7, 0),
          (0, 63), (0, -63), (8, 0), (-8, 0), (0, 64), (0, -64), (3, 40), (-3, -40))),
        (0, 9, 6, SCALE_TWO, SET_2X, ((1, 0), (-2, 3), (0, -20), (1, 11), (0, 0))),
        (1, 24, 9, SCALE_HALF, SET_NORMAL, ((-1, 2), (2, -5), (-1, 3))),
    )
    trials = ((3, 1), (-5, -2), (8, 0), (-10, 2), (12, -3), (-1, -4), (0, 0))
    moves = []
    searched = 0
    for ref, bx, by, scale, fset, steps in sweeps:
        config = case.place(ref, bx, by, scale, fset=fset)
        for step_col, step_row in steps:
            config = case.configure(ref, scale, scale, config.org_col + step_col, config.org_row + step_row, fset)
            moves.append((step_col, step_row))
            inside = [(dx, dy) for dx, dy in trials if model.inside(config, 16 * bx, 16 * by, 2 * dx, 2 * dy)]
            if inside:
                dx, dy = inside[searched % len(inside)]
                case.motion(1 << ref, bx, by, ref, 2 * dx + searched % 2, 2 * dy)
                searched += 1

    # Put a prediction of each winner close to a rounding step, in its first or last sample column, so that a small
    # error in the low bits of the vertical sum moves the cost
    rounding = []
    for bx, by, choices in ((18, 9, ((-8, 1, 4), (11, 2, 4), (-3, -3, 4), (12, 0, 4))),
                            (17, 9, ((-6, -3, 4), (8, 1, 4))), (16, 9, ((10, -3, 4),)),
                            (18, 8, ((14, -1, 1), (4, -2, 2), (-4, -3, 0), (5, -1, 4)))):
        case.place(2, bx, by, SCALE_TWO, fset=SET_2X)
        for dx, dy, index in choices:
            rounding.append((rounding_block(case, 2, bx, by, dx, dy, index), dx, dy, index))

    case.run()
    case.check_truth()
    masks = [header.mask for header in case.headers]
    require(masks[:8] == [1 << ref for ref, _, _, _ in blocks] and masks[8:12] == [0xF] * 4, "unexpected masks")
    report(case, "blocks 0 to 7 use one reference each, 2:1 and 1:1 in turn, blocks 8 to 11 use four")

    # Show moves in all eight directions, at the window size and past it, and one that moves nothing
    directions = {(np.sign(step_col), np.sign(step_row)) for step_col, step_row in moves}
    require(len(directions) == 9, "the window moves miss a direction")
    require({(7, 0), (-7, 0), (0, 63), (0, -63), (8, 0), (-8, 0), (0, 64), (0, -64)} <= set(moves),
            "the window moves miss a size limit")
    report(case, f"{len(moves)} window moves in every direction, {searched} blocks searched after them")

    # Show each winner's closest sum to a rounding step
    for number, dx, dy, index in rounding:
        trace = case.trace(number, 2)
        offset_x, offset_y = model.NEIGHBOURS[index]
        cx2 = 2 * dx + offset_x
        cy2 = 2 * dy + offset_y
        require((trace.result.mv_x, trace.result.mv_y) == (8 * cx2, 8 * cy2), f"block {number} must keep neighbour {index}")
        gaps = {(i, j): rounding_gap(case, number, 2, cx2, cy2, i, j) for i in range(0, 16, 2) for j in (0, 14)}
        gap, i, j = min((abs(gap), i, j) for (i, j), gap in gaps.items())
        require(gap <= 16, f"block {number} has no sum near a rounding step")
        side = "below" if gaps[(i, j)] < 0 else "above"
        kept = "centre" if index == 0 else f"{NEIGHBOUR_NAMES[index]} neighbour"
        report(case, f"block {number} keeps the {kept} with a sum {gap} {side} a rounding step "
                     f"at row {i}, column {j}")
    return case


def resets():
    case = Case("resets", 0x6F00, seed=67)

    # Run a first segment of mixed ratios
    case.place(0, 10, 4, SCALE_ONE)
    case.place(1, 10, 4, SCALE_TWO, fset=SET_2X)
    case.place(2, 10, 4, SCALE_HALF)
    case.place(3, 10, 4, SCALE_ONE, SCALE_TWO)
    for ref, mask, cx2, cy2 in ((0, 0xF, 2 * 5, 2 * -2), (1, 0xF, 2 * -3, 2 * 1), (2, 0b0110, 2 * 6 + 1, 2 * -1),
                                (3, 0xF, 2 * -8, 2 * 3), (0, 0b1001, 2 * 12, 2 * -1 - 1)):
        case.motion(mask, 10, 4, ref, cx2, cy2)

    # Move every window two blocks right and one down, so that the resets can meet partial refills
    for ref, scale_x, scale_y, fset in ((0, SCALE_ONE, SCALE_ONE, SET_NORMAL), (1, SCALE_TWO, SCALE_TWO, SET_2X),
                                        (2, SCALE_HALF, SCALE_HALF, SET_NORMAL), (3, SCALE_ONE, SCALE_TWO, SET_NORMAL)):
        case.place(ref, 12, 5, scale_x, scale_y, fset=fset)
    case.motion(0xF, 12, 5, 1, 2 * 4, 2 * -1)
    case.motion(0xF, 12, 5, 3, 2 * -2 + 1, 2 * 2)
    case.segment_end()

    # Run a second segment that configures every reference again
    case.place(0, 20, 7, SCALE_1_5, fset=SET_1_5X)
    case.place(1, 20, 7, SCALE_ONE)
    case.place(2, 20, 7, SCALE_TWO, fset=SET_2X)
    case.place(3, 20, 7, SCALE_HALF)
    for ref, mask, cx2, cy2 in ((1, 0xF, 2 * -10, 2 * 2), (2, 0xF, 2 * 7, 2 * -3), (3, 0b1100, 2 * -1, 2 * 1 + 1),
                                (0, 0xF, 2 * 2 + 1, 2 * 0), (1, 0b0011, 2 * 14, 2 * -4)):
        case.motion(mask, 20, 7, ref, cx2, cy2)

    # Move every window one block down and left
    for ref, scale, fset in ((0, SCALE_1_5, SET_1_5X), (1, SCALE_ONE, SET_NORMAL), (2, SCALE_TWO, SET_2X),
                             (3, SCALE_HALF, SET_NORMAL)):
        case.place(ref, 19, 8, scale, fset=fset)
    case.motion(0xF, 19, 8, 0, 2 * 6, 2 * 1)
    case.motion(0xF, 19, 8, 2, 2 * -9, 2 * -2 - 1)

    case.run()
    case.check_truth()
    require(case.results.count(model.SEGMENT_MARK) == 1, "one segment mark expected")
    require(all(trace.result.none == 0 for trace in case.traces), "no result may be none")

    # Show that every move between blocks is a partial one
    for number in (5, 12):
        for ref in range(4):
            old = case.configs_at(number - 1, ref)
            new = case.configs_at(number, ref)
            require((new.scale_x, new.scale_y, new.fset) == (old.scale_x, old.scale_y, old.fset)
                    and (new.org_col, new.org_row) != (old.org_col, old.org_row)
                    and abs(new.org_col - old.org_col) < 8 and abs(new.org_row - old.org_row) < 64,
                    f"reference {ref} must move its window partly before block {number}")
    report(case, "blocks 0 to 6 before the segment end, blocks 7 to 13 after it, with partial moves before blocks 5 and 12")
    return case


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "tests/cases"
    for build in CASES:
        print(f"{build.__name__}: generating", flush=True)
        try:
            case = build()
        except CheckError as error:
            sys.exit(f"{build.__name__}: check failed: {error}")
        case.write(folder)
        print(f"{case.name}: {len(case.headers)} blocks, {len(case.results)} result lines written", flush=True)


CASES = (workload, ratios, stream, edges, single, resets)

if __name__ == "__main__":
    main()
