include = "signoff/gacrux_me.limits.toml"
design = "design.json"
patience = 4

# The flow variant and its final stage, for runs on an intermediate database
[vars]
variant = "base"
final = "6_final"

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
