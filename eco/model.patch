diff -ru a/model/gacrux_model.py b/model/gacrux_model.py
--- a/model/gacrux_model.py
+++ b/model/gacrux_model.py
@@ -136,6 +136,7 @@
     mv_x: int = 0
     mv_y: int = 0
     none: int = 0
+    count: int = 0
     cost: int = 0
 
 
@@ -198,12 +199,14 @@
     word |= field(result.mv_x, 36, 10)
     word |= field(result.mv_y, 26, 10)
     word |= field(result.none, 25, 1)
+    word |= field(result.count, 16, 9)
     return word | field(result.cost, 0, 16)
 
 
 def decode_result(word):
     return Result(tag=bits(word, 48, 16), ref=bits(word, 46, 2), mv_x=signed(bits(word, 36, 10), 10),
-                  mv_y=signed(bits(word, 26, 10), 10), none=bits(word, 25, 1), cost=bits(word, 0, 16))
+                  mv_y=signed(bits(word, 26, 10), 10), none=bits(word, 25, 1), count=bits(word, 16, 9),
+                  cost=bits(word, 0, 16))
 
 
 def none_result(tag, ref):
@@ -291,6 +294,10 @@
             and top <= row_low and row_high < top + WINDOW_ROWS)
 
 
+def candidate_count(config, x0, y0):
+    return sum(inside(config, x0, y0, 2 * dx, 2 * dy) for dy in DY_RANGE for dx in DX_RANGE)
+
+
 class Picture:
     def __init__(self, ref, pic):
         self.ref = ref
@@ -445,7 +452,7 @@
     trace.costs = tuple(costs)
     cost = costs[NEIGHBOURS.index((offset_x, offset_y))]
     trace.result = Result(tag=header.tag, ref=ref, mv_x=16 * dx + 8 * offset_x, mv_y=16 * dy + 8 * offset_y,
-                          cost=cost)
+                          count=trace.search.taken, cost=cost)
     return trace
 
 
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -874,6 +874,194 @@
     return case
 
 
+RATIO_NAMES = {(SCALE_HALF, SCALE_HALF): "1:2", (SCALE_ONE, SCALE_ONE): "1:1", (SCALE_TWO, SCALE_TWO): "2:1"}
+
+
+def taking_part(config, bx, by):
+    """Candidates (dx, dy) whose footprint is inside the window."""
+    return [(dx, dy) for dy in model.DY_RANGE for dx in model.DX_RANGE
+            if model.inside(config, 16 * bx, 16 * by, 2 * dx, 2 * dy)]
+
+
+def clipped_sides(candidates):
+    dx_values = {dx for dx, _ in candidates}
+    dy_values = {dy for _, dy in candidates}
+    sides = []
+    if min(dx_values) > model.DX_RANGE[0]:
+        sides.append("left")
+    if max(dx_values) < model.DX_RANGE[-1]:
+        sides.append("right")
+    if min(dy_values) > model.DY_RANGE[0]:
+        sides.append("top")
+    if max(dy_values) < model.DY_RANGE[-1]:
+        sides.append("bottom")
+    return sides
+
+
+# Scales searched for a window of a given count, with their filter sets
+COUNT_SCALES = ((SCALE_ONE, SCALE_ONE, SET_NORMAL), (SCALE_TWO, SCALE_TWO, SET_2X), (SCALE_HALF, SCALE_HALF, SET_NORMAL),
+                (SCALE_1_5, SCALE_1_5, SET_1_5X), (SCALE_1_75, SCALE_1_75, SET_2X), (20011, 12979, SET_1_5X),
+                (27001, 18917, SET_2X), (12011, 21001, SET_NORMAL))
+
+
+def counted_window(ref, bx, by, count):
+    """The first window, over the scales above and small moves from the placed origin, that keeps count candidates."""
+    for scale_x, scale_y, fset in COUNT_SCALES:
+        org_col, org_row = window_origin(bx, by, scale_x, scale_y)
+        for words in range(-6, 4):
+            for rows in range(-45, 46):
+                config = model.Config(ref, scale_x, scale_y, org_col + words, org_row + rows, fset)
+                if config.org_col >= 0 and config.org_row >= 0 and len(taking_part(config, bx, by)) == count:
+                    return config
+    raise CheckError(f"no window keeps {count} candidates of block ({bx}, {by})")
+
+
+def counts():
+    case = Case("counts", 0x7A00, seed=71)
+
+    # Move a window from its placed origin by whole words and rows
+    def clip(ref, bx, by, scale_x, scale_y, fset, words, rows):
+        org_col, org_row = window_origin(bx, by, scale_x, scale_y)
+        return case.configure(ref, scale_x, scale_y, org_col + words, org_row + rows, fset)
+
+    # Leave only (-16, 3) at 1.75. The right window edge falls between the footprints of dx = -16 and -15, and the top
+    # edge is the first row of dy = 3.
+    def lone_candidate(ref, bx, by):
+        anywhere = model.Config(ref, SCALE_1_75, SCALE_1_75, 0, 0)
+        row_low, _, _, col_high = model.footprint(anywhere, 16 * bx, 16 * by, 2 * -16, 2 * 3)
+        org_col = -((model.WINDOW_COLUMNS - 1 - col_high) // 16)
+        return case.configure(ref, SCALE_1_75, SCALE_1_75, org_col, row_low, SET_2X)
+
+    # Mix three ratios in one block, with reference 3 never configured in this case
+    clip(0, 9, 6, SCALE_TWO, SCALE_TWO, SET_2X, 1, -10)
+    case.place(1, 9, 6, SCALE_HALF)
+    clip(2, 9, 6, SCALE_1_5, SCALE_1_5, SET_1_5X, 2, 0)
+    mixed = case.motion(0xF, 9, 6, 1, 2 * 5, 2 * -2, "ratios 2:1, 1:2 and 1.5, reference 3 not configured")
+
+    # Search a single candidate, then a window that holds none
+    lone_candidate(0, 9, 6)
+    first_single = case.motion(0b1001, 9, 6, 0, 2 * -16, 2 * 3, "single candidate for reference 0")
+    clip(1, 9, 6, SCALE_HALF, SCALE_HALF, SET_NORMAL, 1, 0)
+    clip(2, 9, 6, SCALE_1_5, SCALE_1_5, SET_1_5X, 0, 64)
+    first_empty = case.motion(0b0110, 9, 6, 1, 2 * -8, 2 * 1, "no candidate for reference 2")
+    case.segment_end()
+
+    # Search one clipped window three times, so that a search of it follows each result and a reset there meets a
+    # partial count
+    clip(0, 14, 7, SCALE_ONE, SCALE_ONE, SET_NORMAL, 1, 19)
+    repeated = [case.motion(0b0001, 14, 7, 0, 2 * dx, 2 * dy, "left and top edges, the same window again")
+                for dx, dy in ((-9, 1), (4, -2), (12, 3))]
+
+    # Search the full range at 1:1 and 2:1
+    case.place(0, 14, 7, SCALE_ONE)
+    case.place(1, 14, 7, SCALE_ONE)
+    case.place(2, 14, 7, SCALE_TWO, fset=SET_2X)
+    full = case.motion(0b0111, 14, 7, 0, 2 * -16, 2 * -4, "full range, best at its corner")
+
+    # Clip each side of the range at 1:1, and two sides at 2:1
+    clip(0, 14, 7, SCALE_ONE, SCALE_ONE, SET_NORMAL, 2, 0)
+    clip(1, 14, 7, SCALE_ONE, SCALE_ONE, SET_NORMAL, -4, 0)
+    clip(2, 14, 7, SCALE_TWO, SCALE_TWO, SET_2X, -1, 10)
+    sides = case.motion(0xF, 14, 7, 0, 2 * 7, 2 * 3, "left and right edges, 2:1 top right corner")
+    clip(0, 14, 7, SCALE_ONE, SCALE_ONE, SET_NORMAL, 0, 22)
+    clip(1, 14, 7, SCALE_ONE, SCALE_ONE, SET_NORMAL, 0, -19)
+    clip(2, 14, 7, SCALE_1_75, SCALE_1_75, SET_2X, 1, 0)
+    rows = case.motion(0b0111, 14, 7, 1, 2 * -11, 2 * -3, "top and bottom edges")
+
+    # Clip corners at scales that are no multiple of 1/16
+    clip(0, 14, 7, 20011, 12979, SET_1_5X, 2, -20)
+    clip(1, 14, 7, 27001, 18917, SET_2X, 1, 20)
+    case.block(0b0011, 14, 7, case.noise(), "corners at irregular scales")
+
+    # Repeat the single candidate and the empty window after the segment end
+    lone_candidate(0, 13, 7)
+    clip(1, 13, 7, SCALE_ONE, SCALE_ONE, SET_NORMAL, 0, 70)
+    last = case.motion(0b1011, 13, 7, 0, 2 * -16, 2 * 3, "single candidate, reference 1 outside, reference 3 not configured")
+
+    # Queue results of four clipped windows, two blocks of them, then three blocks whose counts have the other bits
+    # set. The bench holds res_ready at the first result of the second block of each group, whose windows are already
+    # filled, so that the result queue fills even while the refill port stalls.
+    queued = []
+    for targets, blocks in (((192, 160, 180, 256), 2), ((63, 95, 75, 31), 3)):
+        for ref, target in enumerate(targets):
+            config = counted_window(ref, 20, 9, target)
+            case.configure(ref, config.scale_x, config.scale_y, config.org_col, config.org_row, config.fset)
+        for _ in range(blocks):
+            ref = len(queued) % 4
+            candidates = taking_part(case.configs[ref], 20, 9)
+            dx, dy = candidates[len(candidates) // 2]
+            queued.append(case.motion(0xF, 20, 9, ref, 2 * dx, 2 * dy, f"counts {', '.join(map(str, targets))}"))
+
+    case.run()
+    case.check_truth()
+    require(case.results.count(model.SEGMENT_MARK) == 1, "one segment mark expected")
+
+    # Hold every count to the window check, and none to a count of zero
+    for trace in case.traces:
+        config = case.configs_at(trace.block, trace.ref)
+        header = case.headers[trace.block]
+        expected = len(taking_part(config, header.bx, header.by)) if config else 0
+        require(trace.result.count == expected, f"block {trace.block} reference {trace.ref} counts {trace.result.count}")
+        require(trace.result.none == (expected == 0), f"block {trace.block} reference {trace.ref} must give none at count 0")
+
+    # Check the counts worked by hand
+    known = {(mixed, 3): 0, (first_single, 0): 1, (first_single, 3): 0, (first_empty, 2): 0, (full, 0): 256, (full, 1): 256,
+             (full, 2): 256, (sides, 0): 104, (sides, 1): 232, (sides, 3): 0, (rows, 0): 96, (rows, 1): 192,
+             (last, 0): 1, (last, 1): 0, (last, 3): 0}
+    for (number, ref), value in known.items():
+        require(case.trace(number, ref).result.count == value, f"block {number} reference {ref} must count {value}")
+    require(all(0 < case.trace(number, 0).result.count < 256 for number in repeated), "the repeated window must clip")
+    report(case, f"blocks {repeated[0]} to {repeated[-1]} search one window of count "
+                 f"{case.trace(repeated[0], 0).result.count} in turn")
+
+    # Show the queued counts, each a complement of the one two blocks later in bits 7:0
+    first, second = ([case.trace(number, ref).result.count for number in blocks for ref in range(4)]
+                     for blocks in (queued[:2], queued[2:4]))
+    require(all(0 < value for value in first + second), "a queued result has no candidate")
+    require(all((a ^ b) & 0xFF == 0xFF for a, b in zip(first, second) if a < 256), "queued counts must complement")
+    report(case, f"blocks {queued[0]} to {queued[-1]} count {first} then {second}, the bench holds the results of "
+                 f"tags {case.headers[queued[1]].tag:04x} and {case.headers[queued[3]].tag:04x}")
+
+    # Show each clipped side, at 1:1 and at 2:1
+    seen = set()
+    for trace in case.traces:
+        config = case.configs_at(trace.block, trace.ref)
+        header = case.headers[trace.block]
+        candidates = taking_part(config, header.bx, header.by) if config else []
+        if not candidates:
+            text = "not configured" if config is None else "no candidate"
+            report(case, f"block {trace.block} reference {trace.ref}: count 0, {text}")
+            continue
+        clipped = clipped_sides(candidates)
+        ratio = RATIO_NAMES.get((config.scale_x, config.scale_y), f"scales {config.scale_x} and {config.scale_y}")
+        seen |= {(ratio, side) for side in clipped}
+        dx_values = [dx for dx, _ in candidates]
+        dy_values = [dy for _, dy in candidates]
+        report(case, f"block {trace.block} reference {trace.ref}: count {trace.result.count} at {ratio}, dx "
+                     f"{min(dx_values)} to {max(dx_values)}, dy {min(dy_values)} to {max(dy_values)}"
+                     f"{', clipped ' + ' and '.join(clipped) if clipped else ''}")
+    require({("1:1", side) for side in EDGE_SIDES} <= seen, "a side of the window never clips at 1:1")
+    require(any(ratio == "2:1" for ratio, _ in seen), "no window clips at 2:1")
+
+    # Set and clear every bit of the field, and leave every number of candidates from 0 to 8 in a group of eight dx
+    found = [trace.result.count for trace in case.traces if trace.result.none == 0]
+    for bit in range(9):
+        require(any(value >> bit & 1 for value in found) and any(not value >> bit & 1 for value in found),
+                f"count bit {bit} is never both set and clear")
+    groups = set()
+    for trace in case.traces:
+        config = case.configs_at(trace.block, trace.ref)
+        header = case.headers[trace.block]
+        candidates = taking_part(config, header.bx, header.by) if config else []
+        for dy in model.DY_RANGE:
+            for low in range(model.DX_RANGE[0], model.DX_RANGE[-1] + 1, 8):
+                groups.add(sum(1 for dx, row in candidates if row == dy and low <= dx < low + 8))
+    require(groups == set(range(9)), f"groups of eight dx keep only {sorted(groups)} candidates")
+    report(case, f"{len(found)} counts from {min(found)} to {max(found)}, every bit set and clear, "
+                 f"groups of eight dx keep 0 to 8")
+    return case
+
+
 def main():
     folder = sys.argv[1] if len(sys.argv) > 1 else "tests/cases"
     for build in CASES:
@@ -886,7 +1074,7 @@
         print(f"{case.name}: {len(case.headers)} blocks, {len(case.results)} result lines written", flush=True)
 
 
-CASES = (workload, ratios, stream, edges, single, resets)
+CASES = (workload, ratios, stream, edges, single, resets, counts)
 
 if __name__ == "__main__":
     main()
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -130,7 +130,7 @@
     items = [config_item(config)] + stim_block(header, cut(1, 0, x0, y0, dx, dy))
     engine = model.Model()
     results = [model.decode_result(word) for word in engine.run(items)]
-    assert results == [model.Result(tag=0x1234, ref=1, mv_x=16 * dx, mv_y=16 * dy, cost=0)]
+    assert results == [model.Result(tag=0x1234, ref=1, mv_x=16 * dx, mv_y=16 * dy, count=256, cost=0)]
     assert engine.traces[0].search.sad == 0
 
 
@@ -168,6 +168,68 @@
     assert model.inside(off, x0, 64, -29, 0)
 
 
+# Candidate count
+def count_of(config, bx, by, mask=None):
+    header = model.Header(mask or 1 << config.ref, 5, bx, by)
+    block = np.zeros((16, 16), dtype=np.int32)
+    configs = [None] * 4
+    configs[config.ref] = config
+    trace = model.search_block(header, block, configs, [0] * 4)[0]
+    assert trace.result.count == model.candidate_count(config, 16 * bx, 16 * by)
+    if trace.search is not None:
+        assert trace.result.count == trace.search.taken
+    return trace
+
+
+@pytest.mark.parametrize("bx, by", [(6, 5), (9, 6), (30, 40)])
+def test_count_of_the_placed_range(bx, by):
+    # Cover the range at the far end of the 1:1 origin rule
+    assert count_of(model.Config(0, ONE, ONE, bx - 2, 16 * by - 41), bx, by).result.count == 256
+    assert count_of(model.Config(1, TWO, TWO, 2 * bx - 3, 32 * by - 22), bx, by).result.count == 256
+
+
+@pytest.mark.parametrize("words, rows, count", [
+    (1, 0, 29 * 8),
+    (2, 0, 13 * 8),
+    (-4, 0, 29 * 8),
+    (-5, 0, 13 * 8),
+    (0, 36, 6 * 32),
+    (0, 41, 1 * 32),
+    (0, -1, 7 * 32),
+    (0, -5, 3 * 32),
+    (1, 41, 29),
+])
+def test_count_of_a_clipped_window_at_one_to_one(words, rows, count):
+    # Move the window from the origin bx - 2, y0 - 41. It keeps dx from 16 * words - 29 to 16 * words + 76 and dy from
+    # rows - 38 to rows + 3.
+    config = model.Config(0, ONE, ONE, 9 - 2 + words, 96 - 41 + rows)
+    result = count_of(config, 9, 6).result
+    assert (result.count, result.none) == (count, 0)
+
+
+def test_count_at_two_to_one_one_word_right():
+    # dx from -14 to 15, because col_lo = 2 * x0 + 2 * dx - 3 must reach 2 * x0 - 32
+    assert count_of(model.Config(2, TWO, TWO, 2 * 9 - 2, 2 * 96 - 22), 9, 6).result.count == 30 * 8
+
+
+def test_single_candidate_at_1_75():
+    # At 1.75 int(h) is floor(7 * h / 8). Only dx = -16 ends by column 255, and only dy = 3 starts at row 170.
+    trace = count_of(model.Config(0, 28672, 28672, 8, 170), 9, 6)
+    assert (trace.result.count, trace.result.none, trace.search.dx, trace.search.dy) == (1, 0, -16, 3)
+
+
+def test_none_counts_zero():
+    outside = count_of(model.Config(0, ONE, ONE, 7, 96 - 41 + 64), 9, 6).result
+    assert (outside.none, outside.count, outside.cost) == (1, 0, model.NONE_COST)
+    header = model.Header(0b0010, 5, 9, 6)
+    unconfigured = model.search_block(header, np.zeros((16, 16)), [None] * 4, [0] * 4)[0].result
+    assert unconfigured == model.none_result(5, 1) and unconfigured.count == 0
+
+
+def test_count_at_picture_origin():
+    assert count_of(model.Config(0, ONE, ONE, 0, 0), 0, 0).result.count == 13
+
+
 def test_window_read_outside_raises():
     reader = model.window(0, 0, 2, 40)
     with pytest.raises(IndexError):
@@ -228,7 +290,7 @@
     assert results == [
         model.none_result(1, 2),
         model.none_result(3, 0),
-        model.Result(tag=3, ref=2, mv_x=48, mv_y=-16, cost=0),
+        model.Result(tag=3, ref=2, mv_x=48, mv_y=-16, count=256, cost=0),
         model.SEGMENT_MARK,
         model.none_result(4, 2),
     ]
@@ -266,18 +328,26 @@
 
 
 @pytest.mark.parametrize("result", [
-    model.Result(tag=0xFFFE, ref=3, mv_x=-264, mv_y=-72, cost=65280),
-    model.Result(tag=1, ref=0, mv_x=248, mv_y=56, cost=0),
+    model.Result(tag=0xFFFE, ref=3, mv_x=-264, mv_y=-72, count=255, cost=65280),
+    model.Result(tag=1, ref=0, mv_x=248, mv_y=56, count=256, cost=0),
+    model.Result(tag=2, ref=1, mv_x=-8, mv_y=8, count=1, cost=4),
     model.none_result(0x8000, 2),
 ])
 def test_result_round_trip(result):
     word = model.encode_result(result)
-    assert word >> 64 == 0 and (word >> 16) & 0x1FF == 0
+    assert word >> 64 == 0
     assert model.decode_result(word) == result
 
 
+def test_count_field_position():
+    assert model.encode_result(model.Result(tag=0, ref=0, count=256)) == 1 << 24
+    assert model.encode_result(model.Result(tag=0, ref=0, count=1)) == 1 << 16
+    assert model.encode_result(model.Result(tag=0, ref=0, count=0x1FF, none=1)) == 0x1FF << 16 | 1 << 25
+
+
 def test_none_result_fields():
     assert model.encode_result(model.none_result(0x1234, 1)) == 0x1234_4000_0200_FFFF
+    assert model.none_result(0x1234, 1).count == 0
 
 
 def test_stim_line_round_trip():
