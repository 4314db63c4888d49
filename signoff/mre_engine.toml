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

# Clock and reset ports are driven like the control port beside them on the south edge.
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# In shift mode the functional ports face the tester, which gives them the scan ports' budget.
[[timing.port]]
name = "hdr_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ctrl_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The tester drives the resets in shift mode, where the synchronizers are bypassed.
[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
