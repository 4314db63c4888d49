include = "signoff/mre_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/mre_engine/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mre_engine/repaired/6_final.odb"
gds = "build/flow/results/asap7/mre_engine/repaired/6_final.gds"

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

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_port.xreq", "u_ctrl_regs.xack", "u_ingress.core_ready"]
reason = "four-phase request and acknowledge, and the core's ready flag, each through two flip-flops"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ctrl_n"]
to = ["u_ctrl_reset_sync.release_stage"]
reason = "outside reset pin, asserted asynchronously into its own synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset_ctrl_sync.release_stage", "u_core_reset_sync.release_stage"]
reason = "outside reset pin, into the core synchronizer and the one that holds the control side"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_port.g_stage[*].stage_word", "u_ctrl_port.xwdata", "u_ctrl_port.xwrite", "u_ctrl_port.xaddr"]
reason = "held while the request is high, copied by the core on the synchronized request's rise"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_regs.result_high", "u_ctrl_regs.result_low"]
reason = "held while the acknowledge is high, captured on the synchronized acknowledge"

# structure
[[allow]]
what = "unread_input"
names = ["ctrl_addr[0]", "ctrl_addr[1]"]
reason = "registers are 32-bit words, so the two low address bits are ignored"

# In functional mode the scan ports carry nothing. The inputs are bounded by one core period, and
# the outputs are held low by test_mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan, stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after floorplan and stitched into 16 chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_15"]
reason = "lockup latch on clk_ctrl between the control and the core part of chain 15"

# Own goal of release 1.1: power outside the SRAMs at least 15% below release 1.0's, which was
# 8.905 mW from the power check on release 1.0's routed database with the same workload.
[[goal]]
figure = "power_outside_macros_mw"
value = "power_mw - macro_power_mw"
max = 7.569
