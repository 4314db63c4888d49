include = "signoff/mre_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/mre_engine/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mre_engine/base/6_final.odb"
gds = "build/flow/results/asap7/mre_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/mre_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/mre_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]
