# Gacrux-ME reference model

from dataclasses import dataclass
from functools import lru_cache

import numpy as np

# Luma interpolation filters, ITU-T H.266, clause 8.5.6.3.2, one row of eight taps per 1/16 phase
TAPS_NORMAL = (
    (0, 0, 0, 64, 0, 0, 0, 0),
    (0, 1, -3, 63, 4, -2, 1, 0),
    (-1, 2, -5, 62, 8, -3, 1, 0),
    (-1, 3, -8, 60, 13, -4, 1, 0),
    (-1, 4, -10, 58, 17, -5, 1, 0),
    (-1, 4, -11, 52, 26, -8, 3, -1),
    (-1, 3, -9, 47, 31, -10, 4, -1),
    (-1, 4, -11, 45, 34, -10, 4, -1),
    (-1, 4, -11, 40, 40, -11, 4, -1),
    (-1, 4, -10, 34, 45, -11, 4, -1),
    (-1, 4, -10, 31, 47, -9, 3, -1),
    (-1, 3, -8, 26, 52, -11, 4, -1),
    (0, 1, -5, 17, 58, -10, 4, -1),
    (0, 1, -4, 13, 60, -8, 3, -1),
    (0, 1, -3, 8, 62, -5, 2, -1),
    (0, 1, -2, 4, 63, -3, 1, 0),
)

TAPS_1_5X = (
    (-1, -5, 17, 42, 17, -5, -1, 0),
    (0, -5, 15, 41, 19, -5, -1, 0),
    (0, -5, 13, 40, 21, -4, -1, 0),
    (0, -5, 11, 39, 24, -4, -2, 1),
    (0, -5, 9, 38, 26, -3, -2, 1),
    (0, -5, 7, 38, 28, -2, -3, 1),
    (1, -5, 5, 36, 30, -1, -3, 1),
    (1, -4, 3, 35, 32, 0, -4, 1),
    (1, -4, 2, 33, 33, 2, -4, 1),
    (1, -4, 0, 32, 35, 3, -4, 1),
    (1, -3, -1, 30, 36, 5, -5, 1),
    (1, -3, -2, 28, 38, 7, -5, 0),
    (1, -2, -3, 26, 38, 9, -5, 0),
    (1, -2, -4, 24, 39, 11, -5, 0),
    (0, -1, -4, 21, 40, 13, -5, 0),
    (0, -1, -5, 19, 41, 15, -5, 0),
)

TAPS_2X = (
    (-4, 2, 20, 28, 20, 2, -4, 0),
    (-4, 0, 19, 29, 21, 5, -4, -2),
    (-4, -1, 18, 29, 22, 6, -4, -2),
    (-4, -1, 16, 29, 23, 7, -4, -2),
    (-4, -1, 16, 28, 24, 7, -4, -2),
    (-4, -1, 14, 28, 25, 8, -4, -2),
    (-3, -3, 14, 27, 26, 9, -3, -3),
    (-3, -1, 12, 28, 25, 10, -4, -3),
    (-3, -3, 11, 27, 27, 11, -3, -3),
    (-3, -4, 10, 25, 28, 12, -1, -3),
    (-3, -3, 9, 26, 27, 14, -3, -3),
    (-2, -4, 8, 25, 28, 14, -1, -4),
    (-2, -4, 7, 24, 28, 16, -1, -4),
    (-2, -4, 7, 23, 29, 16, -1, -4),
    (-2, -4, 6, 22, 29, 18, -1, -4),
    (-2, -4, 5, 21, 29, 19, 0, -4),
)

# Filter set code 3 is taken as the normal set
FILTER_SETS = (TAPS_NORMAL, TAPS_1_5X, TAPS_2X, TAPS_NORMAL)

TYPE_CONFIG = 0x1
TYPE_HEADER = 0x2

OP_BEAT = 0x00
OP_PICTURE = 0x01
OP_SEGMENT = 0x02
OP_IDLE = 0x03
OP_END = 0xFF

SEGMENT_MARK = 0xFFFF_FFFF_FFFF_FFFF
NONE_COST = 0xFFFF

BLOCK_SIZE = 16
DX_RANGE = range(-16, 16)
DY_RANGE = range(-4, 4)
WINDOW_ROWS = 64
WINDOW_COLUMNS = 128

# Refinement order: centre, left, right, up, down
NEIGHBOURS = ((0, 0), (-1, 0), (1, 0), (0, -1), (0, 1))

BEAT_MASK = (1 << 128) - 1


def field(value, low, width):
    return (value & ((1 << width) - 1)) << low


def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def used_bits(fields):
    mask = 0
    for low, width in fields:
        mask |= field(-1, low, width)
    return mask


@dataclass(frozen=True)
class Config:
    ref: int
    scale_x: int
    scale_y: int
    org_col: int
    org_row: int
    fset: int = 0
    newpic: int = 0


@dataclass(frozen=True)
class Header:
    mask: int
    tag: int
    bx: int
    by: int


@dataclass(frozen=True)
class Result:
    tag: int
    ref: int
    mv_x: int = 0
    mv_y: int = 0
    none: int = 0
    cost: int = 0


CONFIG_FIELDS = ((124, 4), (120, 2), (96, 16), (80, 16), (64, 9), (48, 13), (40, 2), (32, 1))
HEADER_FIELDS = ((124, 4), (112, 4), (96, 16), (80, 10), (64, 10))
CONFIG_RESERVED = BEAT_MASK & ~used_bits(CONFIG_FIELDS)
HEADER_RESERVED = BEAT_MASK & ~used_bits(HEADER_FIELDS)


def beat_type(beat):
    return bits(beat, 124, 4)


def encode_config(config, reserved=0):
    beat = field(TYPE_CONFIG, 124, 4)
    beat |= field(config.ref, 120, 2)
    beat |= field(config.scale_x, 96, 16)
    beat |= field(config.scale_y, 80, 16)
    beat |= field(config.org_col, 64, 9)
    beat |= field(config.org_row, 48, 13)
    beat |= field(config.fset, 40, 2)
    beat |= field(config.newpic, 32, 1)
    return beat | (reserved & CONFIG_RESERVED)


def decode_config(beat):
    return Config(ref=bits(beat, 120, 2), scale_x=bits(beat, 96, 16), scale_y=bits(beat, 80, 16),
                  org_col=bits(beat, 64, 9), org_row=bits(beat, 48, 13), fset=bits(beat, 40, 2),
                  newpic=bits(beat, 32, 1))


def encode_header(header, reserved=0):
    beat = field(TYPE_HEADER, 124, 4)
    beat |= field(header.mask, 112, 4)
    beat |= field(header.tag, 96, 16)
    beat |= field(header.bx, 80, 10)
    beat |= field(header.by, 64, 10)
    return beat | (reserved & HEADER_RESERVED)


def decode_header(beat):
    return Header(mask=bits(beat, 112, 4), tag=bits(beat, 96, 16), bx=bits(beat, 80, 10),
                  by=bits(beat, 64, 10))


def encode_row(samples):
    beat = 0
    for j, sample in enumerate(samples):
        beat |= field(int(sample), 8 * j, 8)
    return beat


def decode_row(beat):
    return [bits(beat, 8 * j, 8) for j in range(BLOCK_SIZE)]


def encode_result(result):
    word = field(result.tag, 48, 16)
    word |= field(result.ref, 46, 2)
    word |= field(result.mv_x, 36, 10)
    word |= field(result.mv_y, 26, 10)
    word |= field(result.none, 25, 1)
    return word | field(result.cost, 0, 16)


def decode_result(word):
    return Result(tag=bits(word, 48, 16), ref=bits(word, 46, 2), mv_x=signed(bits(word, 36, 10), 10),
                  mv_y=signed(bits(word, 26, 10), 10), none=bits(word, 25, 1), cost=bits(word, 0, 16))


def none_result(tag, ref):
    return Result(tag=tag, ref=ref, none=1, cost=NONE_COST)


def format_stim(op, arg, data):
    return f"{op:02x}{arg:02x}{data:032x}"


def parse_stim(line):
    value = int(line, 16)
    return bits(value, 136, 8), bits(value, 128, 8), bits(value, 0, 128)


def read_stim(path):
    items = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line and not line.startswith("//"):
                items.append(parse_stim(line))
    return items


# Test fabric picture, in unsigned 32-bit arithmetic
HASH_ROW = 2654435761
HASH_COL = 2246822519
HASH_REF = 3266489917
HASH_PIC = 668265263
WORD32 = 0xFFFF_FFFF


def pix(ref, pic, row, col):
    h = ((row * HASH_ROW) ^ (col * HASH_COL) ^ (ref * HASH_REF) ^ (pic * HASH_PIC)) & WORD32
    h ^= h >> 15
    h = (h * HASH_COL) & WORD32
    h ^= h >> 13
    return (row * 5 + col * 3 + ref * 64 + pic * 32 + (h & 31)) & 255


def pix_array(ref, pic, rows, cols):
    row = np.asarray(rows, dtype=np.uint32)[:, None]
    col = np.asarray(cols, dtype=np.uint32)[None, :]
    constant = np.uint32(((ref * HASH_REF) ^ (pic * HASH_PIC)) & WORD32)
    h = (row * np.uint32(HASH_ROW)) ^ (col * np.uint32(HASH_COL)) ^ constant
    h ^= h >> np.uint32(15)
    h *= np.uint32(HASH_COL)
    h ^= h >> np.uint32(13)
    offset = np.uint32((ref * 64 + pic * 32) & WORD32)
    value = (row * np.uint32(5) + col * np.uint32(3) + offset + (h & np.uint32(31))) & np.uint32(255)
    return value.astype(np.int32)


# Reference positions in 1/16 sample for a coordinate h in half samples of the current picture
def position(h, scale):
    return (h * scale + 1024) >> 11


def sample_floor(h, scale):
    return position(h, scale) >> 4


def sample_phase(h, scale):
    return position(h, scale) & 15


def sample_round(x, scale):
    return (position(2 * x, scale) + 8) >> 4


def footprint(config, x0, y0, cx2, cy2):
    col_low = sample_floor(2 * x0 + cx2, config.scale_x) - 3
    col_high = sample_floor(2 * (x0 + 15) + cx2, config.scale_x) + 4
    row_low = sample_floor(2 * y0 + cy2, config.scale_y) - 3
    row_high = sample_floor(2 * (y0 + 15) + cy2, config.scale_y) + 4
    return row_low, row_high, col_low, col_high


def inside(config, x0, y0, cx2, cy2):
    row_low, row_high, col_low, col_high = footprint(config, x0, y0, cx2, cy2)
    left = 16 * config.org_col
    top = config.org_row
    return (left <= col_low and col_high < left + WINDOW_COLUMNS
            and top <= row_low and row_high < top + WINDOW_ROWS)


class Picture:
    def __init__(self, ref, pic):
        self.ref = ref
        self.pic = pic

    def grid(self, rows, cols):
        return pix_array(self.ref, self.pic, rows, cols)

    def line(self, row, col, count):
        return [pix(self.ref, self.pic, row, col + k) for k in range(count)]


class Window(Picture):
    """Samples of one reference window. A read outside it raises, because the engine's slots would alias."""

    def __init__(self, ref, pic, org_col, org_row):
        super().__init__(ref, pic)
        self.top = org_row
        self.left = 16 * org_col
        self.samples = pix_array(ref, pic, range(self.top, self.top + WINDOW_ROWS),
                                 range(self.left, self.left + WINDOW_COLUMNS))
        self.lines = self.samples.tolist()

    def check(self, row_low, row_high, col_low, col_high):
        if not (self.top <= row_low and row_high < self.top + WINDOW_ROWS
                and self.left <= col_low and col_high < self.left + WINDOW_COLUMNS):
            raise IndexError(f"read of rows {row_low}..{row_high}, columns {col_low}..{col_high} "
                             f"outside the window at row {self.top}, column {self.left}")

    def grid(self, rows, cols):
        self.check(min(rows), max(rows), min(cols), max(cols))
        local_rows = np.asarray(rows) - self.top
        local_cols = np.asarray(cols) - self.left
        return self.samples[np.ix_(local_rows, local_cols)]

    def line(self, row, col, count):
        self.check(row, row, col, col + count - 1)
        return self.lines[row - self.top][col - self.left:col - self.left + count]


@lru_cache(maxsize=256)
def window(ref, pic, org_col, org_row):
    return Window(ref, pic, org_col, org_row)


@dataclass
class Search:
    dx: int
    dy: int
    sad: int
    taken: int
    ties: int


@dataclass
class Trace:
    block: int
    ref: int
    search: Search = None
    costs: tuple = ()
    result: Result = None


def integer_search(reader, config, x0, y0, block):
    columns = {dx: [sample_round(x0 + j + dx, config.scale_x) for j in range(BLOCK_SIZE)] for dx in DX_RANGE}
    best = None

    # Scan candidates in raster order, so a tie keeps the earlier one
    for dy in DY_RANGE:
        rows = [sample_round(y0 + i + dy, config.scale_y) for i in range(BLOCK_SIZE)]
        for dx in DX_RANGE:
            if not inside(config, x0, y0, 2 * dx, 2 * dy):
                continue
            sad = int(np.abs(reader.grid(rows, columns[dx]) - block).sum())
            if best is None:
                best = Search(dx, dy, sad, 1, 1)
            elif sad < best.sad:
                best = Search(dx, dy, sad, best.taken + 1, 1)
            else:
                best.taken += 1
                best.ties += sad == best.sad
    return best


def filter_sum(reader, config, x0, y0, cx2, cy2, i, j):
    taps = FILTER_SETS[config.fset & 3]
    hx = 2 * (x0 + j) + cx2
    hy = 2 * (y0 + i) + cy2
    col = sample_floor(hx, config.scale_x)
    row = sample_floor(hy, config.scale_y)
    taps_x = taps[sample_phase(hx, config.scale_x)]
    taps_y = taps[sample_phase(hy, config.scale_y)]

    # Filter eight rows across, then down the column
    total = 0
    for k in range(8):
        samples = reader.line(row - 3 + k, col - 3, 8)
        across = sum(tap * sample for tap, sample in zip(taps_x, samples))
        total += taps_y[k] * across
    return total


def predict(reader, config, x0, y0, cx2, cy2, i, j):
    # Shift once for each pass, then round and clip
    down = filter_sum(reader, config, x0, y0, cx2, cy2, i, j) >> 6
    return min(255, max(0, (down + 32) >> 6))


def refine_cost(reader, config, x0, y0, block, cx2, cy2):
    total = 0
    for i in range(0, BLOCK_SIZE, 2):
        for j in range(0, BLOCK_SIZE, 2):
            total += abs(int(block[i][j]) - predict(reader, config, x0, y0, cx2, cy2, i, j))
    return 4 * total


def refine(reader, config, x0, y0, block, dx, dy):
    costs = []
    for offset_x, offset_y in NEIGHBOURS:
        cx2 = 2 * dx + offset_x
        cy2 = 2 * dy + offset_y
        if inside(config, x0, y0, cx2, cy2):
            costs.append(refine_cost(reader, config, x0, y0, block, cx2, cy2))
        else:
            costs.append(None)

    # Keep the first of equal costs
    chosen = 0
    for index, cost in enumerate(costs):
        if cost is not None and cost < costs[chosen]:
            chosen = index
    return NEIGHBOURS[chosen], costs


def search_reference(header, block, ref, config, pic, number=0):
    trace = Trace(block=number, ref=ref)
    if config is None:
        trace.result = none_result(header.tag, ref)
        return trace

    x0 = BLOCK_SIZE * header.bx
    y0 = BLOCK_SIZE * header.by
    reader = window(ref, pic, config.org_col, config.org_row)
    trace.search = integer_search(reader, config, x0, y0, block)
    if trace.search is None:
        trace.result = none_result(header.tag, ref)
        return trace

    dx = trace.search.dx
    dy = trace.search.dy
    (offset_x, offset_y), costs = refine(reader, config, x0, y0, block, dx, dy)
    trace.costs = tuple(costs)
    cost = costs[NEIGHBOURS.index((offset_x, offset_y))]
    trace.result = Result(tag=header.tag, ref=ref, mv_x=16 * dx + 8 * offset_x, mv_y=16 * dy + 8 * offset_y,
                          cost=cost)
    return trace


def search_block(header, block, configs, pictures, number=0):
    block = np.asarray(block, dtype=np.int32)
    return [search_reference(header, block, ref, configs[ref], pictures[ref], number)
            for ref in range(4) if header.mask >> ref & 1]


class Model:
    def __init__(self):
        self.pictures = [0] * 4
        self.traces = []
        self.blocks = 0
        self.ended = False
        self.reset()

    def reset(self):
        self.configs = [None] * 4
        self.header = None
        self.rows = []

    def step(self, op, arg, data):
        if self.ended:
            return []
        if op != OP_BEAT and self.header is not None and op != OP_IDLE:
            raise ValueError(f"directive {op:02x} inside block {self.blocks - 1}")

        # Apply directives
        if op == OP_PICTURE:
            self.pictures[arg & 3] = data & 0xFFFF
            return []
        if op == OP_SEGMENT:
            self.reset()
            return [SEGMENT_MARK]
        if op == OP_END:
            self.ended = True
            return []
        if op != OP_BEAT:
            return []

        # Collect block rows
        if self.header is not None:
            self.rows.append(decode_row(data))
            if len(self.rows) < BLOCK_SIZE:
                return []
            header, rows = self.header, self.rows
            self.header = None
            self.rows = []
            traces = search_block(header, rows, self.configs, self.pictures, self.blocks - 1)
            self.traces.extend(traces)
            return [encode_result(trace.result) for trace in traces]

        # Decode packet beats and drop unknown ones
        kind = beat_type(data)
        if kind == TYPE_CONFIG:
            config = decode_config(data)
            self.configs[config.ref] = config
        elif kind == TYPE_HEADER:
            self.header = decode_header(data)
            self.blocks += 1
        return []

    def run(self, items):
        results = []
        for op, arg, data in items:
            results.extend(self.step(op, arg, data))
        return results


def run(items):
    return Model().run(items)
