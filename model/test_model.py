# Reference model checks

import os
import random

import numpy as np
import pytest

import gacrux_model as model

ONE = 16384
TWO = 32768
ONE_AND_HALF = 24576

FILTER_NAMES = {"normal": model.TAPS_NORMAL, "1.5x": model.TAPS_1_5X, "2x": model.TAPS_2X}


def stim_block(header, samples):
    items = [(model.OP_BEAT, 0, model.encode_header(header))]
    items += [(model.OP_BEAT, 0, model.encode_row(row)) for row in samples]
    return items


def config_item(config):
    return (model.OP_BEAT, 0, model.encode_config(config))


def cut(ref, pic, x0, y0, dx, dy):
    return [[model.pix(ref, pic, y0 + i + dy, x0 + j + dx) for j in range(16)] for i in range(16)]


# Coefficient tables
@pytest.mark.parametrize("name", sorted(FILTER_NAMES))
def test_coefficient_rows_sum_to_64(name):
    taps = FILTER_NAMES[name]
    assert len(taps) == 16
    for phase, row in enumerate(taps):
        assert len(row) == 8, f"{name} phase {phase}"
        assert sum(row) == 64, f"{name} phase {phase}"


@pytest.mark.parametrize("name", sorted(FILTER_NAMES))
def test_horizontal_pass_fits_16_bits(name):
    for row in FILTER_NAMES[name]:
        assert 255 * sum(abs(tap) for tap in row) < 1 << 15


def test_normal_phase_zero_is_a_copy():
    assert model.TAPS_NORMAL[0] == (0, 0, 0, 64, 0, 0, 0, 0)
    config = model.Config(0, ONE, ONE, 0, 0)
    reader = model.Picture(2, 9)
    for x0, y0, i, j in ((32, 48, 0, 0), (160, 96, 7, 13), (16, 16, 15, 15)):
        expected = model.pix(2, 9, y0 + i, x0 + j)
        assert model.predict(reader, config, x0, y0, 0, 0, i, j) == expected


def test_two_shifts_round_like_one():
    config = model.Config(1, 20011, 12979, 0, 0, 2)
    reader = model.Picture(1, 3)
    for i, j, cx2, cy2 in ((0, 0, 1, 0), (6, 14, -3, 5), (14, 2, 0, -1), (8, 8, 7, 7)):
        total = model.filter_sum(reader, config, 96, 64, cx2, cy2, i, j)
        expected = min(255, max(0, (total + 2048) >> 12))
        assert model.predict(reader, config, 96, 64, cx2, cy2, i, j) == expected
    for total in range(-8192, 8192):
        assert ((total >> 6) + 32) >> 6 == (total + 2048) >> 12


def test_set_three_is_normal():
    assert model.FILTER_SETS[3] is model.TAPS_NORMAL


# Positions, worked by hand
@pytest.mark.parametrize("h, scale, expected", [
    (20, ONE, 160),
    (3, ONE, 24),
    (-3, ONE, -24),
    (10, ONE_AND_HALF, 120),
    (1, 28672, 14),
    (7, 8192, 28),
    (1, 16385, 8),
    (1, 17408, 9),
])
def test_position(h, scale, expected):
    assert model.position(h, scale) == expected


@pytest.mark.parametrize("x, scale, expected", [
    (10, ONE, 10),
    (3, ONE_AND_HALF, 5),
    (-3, ONE_AND_HALF, -4),
    (5, ONE_AND_HALF, 8),
    (1, 28672, 2),
    (3, 8192, 2),
    (-3, 8192, -1),
    (1, 20480, 1),
])
def test_rounded_sample(x, scale, expected):
    assert model.sample_round(x, scale) == expected


def test_floor_and_phase_of_negative_position():
    assert model.sample_floor(-3, ONE) == -2
    assert model.sample_phase(-3, ONE) == 8


# Test fabric picture
def test_picture_matches_second_transcription():
    def reference_pix(ref, pic, row, col):
        h = (row * 2654435761 ^ col * 2246822519 ^ ref * 3266489917 ^ pic * 668265263) % 2 ** 32
        h = h ^ (h >> 15)
        h = h * 2246822519 % 2 ** 32
        h = h ^ (h >> 13)
        return (row * 5 + col * 3 + ref * 64 + pic * 32 + h % 32) % 256

    generator = random.Random(5)
    points = [(generator.randrange(4), generator.randrange(65536), generator.randrange(8192),
               generator.randrange(8192)) for _ in range(200)]
    points += [(3, 65535, 8191, 8191), (0, 0, 0, 0)]
    for ref, pic, row, col in points:
        assert model.pix(ref, pic, row, col) == reference_pix(ref, pic, row, col)
        assert model.pix_array(ref, pic, [row], [col])[0, 0] == reference_pix(ref, pic, row, col)


# Integer search and refinement
@pytest.mark.parametrize("dx, dy", [(5, -2), (-16, -4), (15, 3), (0, 0), (-7, 1)])
def test_known_motion_is_found_at_one_to_one(dx, dy):
    x0, y0 = 96, 80
    config = model.Config(1, ONE, ONE, x0 // 16 - 2, y0 - 24)
    header = model.Header(0b0010, 0x1234, x0 // 16, y0 // 16)
    items = [config_item(config)] + stim_block(header, cut(1, 0, x0, y0, dx, dy))
    engine = model.Model()
    results = [model.decode_result(word) for word in engine.run(items)]
    assert results == [model.Result(tag=0x1234, ref=1, mv_x=16 * dx, mv_y=16 * dy, cost=0)]
    assert engine.traces[0].search.sad == 0


def test_window_check_includes_filter_taps():
    config = model.Config(0, ONE_AND_HALF, ONE_AND_HALF, 0, 36, fset=1)
    x0, y0 = 0, 32
    assert model.footprint(config, x0, y0, 0, 0)[2] == -3
    assert not model.inside(config, x0, y0, 0, 0)
    assert not model.inside(config, x0, y0, 2, 0)
    assert model.inside(config, x0, y0, 4, 0)

    # Cut the block at dx = 0, which the search must skip
    header = model.Header(0b0001, 7, 0, 2)
    block = [[model.pix(0, 0, model.sample_round(y0 + i, ONE_AND_HALF), model.sample_round(x0 + j, ONE_AND_HALF))
              for j in range(16)] for i in range(16)]
    engine = model.Model()
    result = model.decode_result(engine.run([config_item(config)] + stim_block(header, block))[0])
    assert result.none == 0 and result.mv_x >= 32
    assert engine.traces[0].search.taken < 256


def test_window_check_at_picture_origin():
    config = model.Config(0, ONE, ONE, 0, 0)
    taken = [(dx, dy) for dy in model.DY_RANGE for dx in model.DX_RANGE if model.inside(config, 0, 0, 2 * dx, 2 * dy)]
    assert taken == [(dx, 3) for dx in range(3, 16)]


def test_two_to_one_origin_one_word_off():
    bx = 8
    x0 = 16 * bx
    rule = model.Config(0, TWO, TWO, 2 * bx - 3, 2 * 64 - 20)
    off = model.Config(0, TWO, TWO, 2 * bx - 2, 2 * 64 - 20)
    assert all(model.inside(rule, x0, 64, cx2, 0) for cx2 in range(-33, 32))
    assert not model.inside(off, x0, 64, -30, 0)
    assert model.inside(off, x0, 64, -29, 0)


def test_window_read_outside_raises():
    reader = model.window(0, 0, 2, 40)
    with pytest.raises(IndexError):
        reader.line(40, 30, 8)
    with pytest.raises(IndexError):
        reader.grid([103, 104], [32])
    assert reader.line(40, 32, 1) == [model.pix(0, 0, 40, 32)]


def test_refinement_of_exact_match_keeps_the_centre():
    config = model.Config(0, ONE, ONE, 4, 40)
    block = np.array(cut(0, 0, 96, 80, 2, 1))
    reader = model.window(0, 0, 4, 40)
    offset, costs = model.refine(reader, config, 96, 80, block, 2, 1)
    assert offset == (0, 0) and costs[0] == 0
    assert min(costs[1:]) > 0


class FlatPicture:
    def grid(self, rows, cols):
        return np.zeros((len(rows), len(cols)), dtype=np.int32)


def test_integer_ties_keep_the_first_in_raster_order():
    config = model.Config(0, ONE, ONE, 0, 0)
    search = model.integer_search(FlatPicture(), config, 0, 0, np.zeros((16, 16), dtype=np.int32))
    assert (search.dx, search.dy, search.sad) == (3, 3, 0)
    assert search.ties == search.taken == 13


@pytest.mark.parametrize("costs, offset", [
    ((40, 20, 20, 30, 20), (-1, 0)),
    ((20, 20, 20, 20, 20), (0, 0)),
    ((40, 60, 36, 36, 50), (1, 0)),
    ((40, 60, 50, 44, 36), (0, 1)),
])
def test_refinement_ties_keep_the_earlier(monkeypatch, costs, offset):
    answers = iter(costs)
    monkeypatch.setattr(model, "refine_cost", lambda *arguments: next(answers))
    config = model.Config(0, ONE, ONE, 4, 40)
    chosen, _ = model.refine(None, config, 96, 80, None, 2, 1)
    assert chosen == offset


# Stream rules
def test_stream_rules():
    config = model.Config(2, ONE, ONE, 4, 56)
    block = cut(2, 0, 96, 80, 3, -1)
    items = [(model.OP_BEAT, 0, 0x3 << 124 | 0x1234), (model.OP_BEAT, 0, 0xF << 124)]
    items += stim_block(model.Header(0b0100, 1, 6, 5), block)
    items += [config_item(config)]
    items += stim_block(model.Header(0b0000, 2, 6, 5), block)
    items += stim_block(model.Header(0b0101, 3, 6, 5), block)
    items += [config_item(model.Config(2, TWO, TWO, 9, 148))]
    items += [(model.OP_SEGMENT, 0, 0)]
    items += stim_block(model.Header(0b0100, 4, 6, 5), block)
    results = [word if word == model.SEGMENT_MARK else model.decode_result(word) for word in model.run(items)]
    assert results == [
        model.none_result(1, 2),
        model.none_result(3, 0),
        model.Result(tag=3, ref=2, mv_x=48, mv_y=-16, cost=0),
        model.SEGMENT_MARK,
        model.none_result(4, 2),
    ]


def test_picture_switch():
    config = model.Config(1, ONE, ONE, 4, 56)
    block = cut(1, 6, 96, 80, -2, 2)
    items = [config_item(config), (model.OP_PICTURE, 1, 6)] + stim_block(model.Header(0b0010, 9, 6, 5), block)
    result = model.decode_result(model.run(items)[0])
    assert (result.mv_x, result.mv_y, result.cost) == (-32, 32, 0)


# Packet round trips
def test_config_round_trip():
    config = model.Config(ref=3, scale_x=32768, scale_y=8192, org_col=511, org_row=8128, fset=2, newpic=1)
    beat = model.encode_config(config, reserved=model.BEAT_MASK)
    assert model.beat_type(beat) == model.TYPE_CONFIG
    assert model.decode_config(beat) == config
    assert model.encode_config(config) == beat & ~model.CONFIG_RESERVED


def test_header_round_trip():
    header = model.Header(mask=0b1010, tag=0xBEEF, bx=1023, by=511)
    beat = model.encode_header(header, reserved=model.BEAT_MASK)
    assert model.beat_type(beat) == model.TYPE_HEADER
    assert model.decode_header(beat) == header


def test_row_round_trip():
    samples = [(17 * j + 3) & 255 for j in range(16)]
    beat = model.encode_row(samples)
    assert beat & 0xFF == samples[0]
    assert model.decode_row(beat) == samples


@pytest.mark.parametrize("result", [
    model.Result(tag=0xFFFE, ref=3, mv_x=-264, mv_y=-72, cost=65280),
    model.Result(tag=1, ref=0, mv_x=248, mv_y=56, cost=0),
    model.none_result(0x8000, 2),
])
def test_result_round_trip(result):
    word = model.encode_result(result)
    assert word >> 64 == 0 and (word >> 16) & 0x1FF == 0
    assert model.decode_result(word) == result


def test_none_result_fields():
    assert model.encode_result(model.none_result(0x1234, 1)) == 0x1234_4000_0200_FFFF


def test_stim_line_round_trip():
    line = model.format_stim(model.OP_PICTURE, 3, 0x1234)
    assert len(line) == 36
    assert model.parse_stim(line) == (model.OP_PICTURE, 3, 0x1234)


# Committed cases
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CASE_NAMES = sorted(os.listdir(CASES)) if os.path.isdir(CASES) else []


@pytest.mark.parametrize("name", CASE_NAMES)
def test_committed_case_matches_the_model(name):
    items = model.read_stim(os.path.join(CASES, name, "stim.hex"))
    with open(os.path.join(CASES, name, "expect.hex")) as stream:
        expected = [int(line, 16) for line in stream if line.strip() and not line.startswith("//")]
    assert model.run(items) == expected
