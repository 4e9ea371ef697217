# Gacrux-ME limits from the specification

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

# SRAM power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 5.0

# M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

# Scan shift clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.038]

# Input stream
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Results
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# Refill
[[timing.port]]
name = "rf_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# Throughput: cycles per block against four 1:1 references, at N_COL = 8
[[goal]]
figure = "bench_block_cycles"
max = 2048

# Outline: the L at 47% starting utilization of the frozen RTL, whose
# bounding box is 403.488 x 201.960 um
[[goal]]
figure = "die_area_um2"
max = 81489
