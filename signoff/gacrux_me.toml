include = "signoff/gacrux_me.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/gacrux_me/base/1_synth.v"
odb = "build/flow/results/asap7/gacrux_me/base/6_final.odb"
gds = "build/flow/results/asap7/gacrux_me/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
