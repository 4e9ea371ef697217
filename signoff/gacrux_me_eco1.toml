include = ["signoff/gacrux_me.limits.toml", "signoff/gacrux_me.sources.toml"]
design = "eco/design.json"
patience = 4

# The ECO's flow variant, its final stage and the release it starts from
[vars]
variant = "eco1"
final = "6_final"
start = "base"

[files]
synth = "build/flow/results/asap7/gacrux_me/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/gacrux_me/$variant/$final.odb"
gds = "build/flow/results/asap7/gacrux_me/$variant/$final.gds"

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains and their port buffers are stitched by placement after synthesis, and the RTL ties scan_out low"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# Release 1.0's final database is the start. The added count registers take
# clocks from the existing tree, so clock_tree is left out. The nine tie
# cells that held result bits 24 to 16 low are removed, which placement
# counts, so they are listed. Filler and decap cells are not counted.
[frozen]
start = "build/flow/results/asap7/gacrux_me/$start/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["_229273__1", "_229274__2", "_229275__3", "_229276__4", "_229277__5", "_229278__6", "_229279__7", "_229280__8", "_229281__9"]
reason = "the tie cells of result bits 24 to 16 give way to the count's result flops"

# ECO targets on the frozen figures, from the plan's estimate (eco/README.rst)
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 9

[[goal]]
figure = "cells_resized"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

# Port drivers and loads, as the constraints set them
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The shift mode keeps the functional port budgets
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "rf_*"
modes = ["shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# Result bits that the format keeps at zero: the three low bits of each
# motion vector, which is a multiple of a half sample
[[allow]]
what = "constant_output"
names = ["res_data[26]", "res_data[27]", "res_data[28]", "res_data[36]", "res_data[37]", "res_data[38]"]
reason = "both motion vectors are multiples of 8 in 1/16 sample"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.u_first", "u_rst_core.u_second", "u_rst_in.u_first", "u_rst_in.u_second", "u_rst_res.u_first", "u_rst_res.u_second", "u_sync_rst.stage"]
modes = ["func"]
reason = "the core reset input enters me_rstsync in clk and a two-flop me_sync in fclk"

[[crossing]]
scheme = "reset"
from = ["frst_n"]
to = ["u_rst_fabric.u_first", "u_rst_fabric.u_second", "u_rst_rf.u_first", "u_rst_rf.u_second", "u_sync_frst.stage"]
modes = ["func"]
reason = "the fabric reset input enters me_rstsync in fclk and a two-flop me_sync in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_refill.u_data_fifo.wr_gray", "u_refill.u_data_fifo.rd_gray", "u_refill.u_req_fifo.wr_gray", "u_refill.u_req_fifo.rd_gray", "u_refill.u_data_fifo.wr_bin[3]", "u_refill.u_data_fifo.rd_bin[3]", "u_refill.u_req_fifo.wr_bin[2]", "u_refill.u_req_fifo.rd_bin[2]"]
reason = "Gray-coded FIFO pointers into two-flop me_sync; a pointer's top Gray bit equals the top bit of its binary count, and synthesis keeps one flop for both under the binary name"

[[crossing]]
scheme = "synchroniser"
from = ["u_sync_rst.stage", "u_sync_frst.stage"]
reason = "each reset copy returns to its own domain through a two-flop me_sync, so that a FIFO side clears only once the other side has seen the reset"

[[crossing]]
scheme = "qualified"
from = ["u_refill.u_data_fifo.g_entry[*].entry_q", "u_refill.u_req_fifo.g_entry[*].entry_q"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written"

# Scan ports: 40% of each mode's period on the chain's clock, the share
# of the fabric chains in func rounded down to the core chains' 377 ps
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.377]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.377]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
