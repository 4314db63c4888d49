# Hoverla-MRE

Hoverla-MRE is the RTP media-relay pinhole engine of a session border controller ASIC. It takes
the first 64 bytes of each frame on a 512-bit AXI4-Stream, finds the stream's pinhole through a
relay-address CAM and two hashed key banks, checks the source, SSRC and RFC 3550 sequence, keeps
per-stream statistics with interarrival jitter, rewrites addresses, ports and checksums, and
returns the header with a forward, drop or punt verdict, one header every two cycles at 1.06 GHz
(530 Mpps). A request and acknowledge port on a 250 MHz clock writes the tables and reads the
statistics. The block is built flat in ASAP7 with eleven SRAM macros on an L-shaped outline, and the
chip places 16 copies.

![placed layout](runs/images/place_trial.png)

The design is not signed off. It has been taken through placement. Clock tree, routing, GDS and
the full sign-off run are still open.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock | 943 ps (1.06 GHz), SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | worst setup +12.8 ps, TNS 0 (placement, ideal clocks) | [place_trial](runs/place_trial.rst) |
| hold | no negative slack at FF, 8 ps uncertainty | -11.0 ps on macro inputs before the clock tree | [place_trial](runs/place_trial.rst) |
| throughput | at least 530 Mpps | 530.2 Mpps | bench workload run |
| latency | at most 14 cycles | 13 cycles | bench workload run |
| command acknowledge | at most 16 clk_ctrl cycles (interface) | 10 cycles | bench commands run |
| size | about 50,000 cells, CAM depth 4 to 16 | 57,444 at depth 8, 55,290 at depth 4 | [cam_depth_trial](runs/cam_depth_trial.rst) |
| SLVT share | at most 32% of cells | 3.2% | [place_trial](runs/place_trial.rst) |
| start utilization | 46% of the L core | 45.92% | [place_trial](runs/place_trial.rst) |
| outline | 1.2 to 1 box, notch 40% W by 45% H | 313.308 by 261.090 um, notch from (188.028, 143.640) | [place_trial](runs/place_trial.rst) |
| signal layers | M1 to M7 | M7 set as the top routing layer; not routed yet | [place_trial](runs/place_trial.rst) |
| static IR drop | at most 3% per rail | not measured | |
| RTL coverage | 90% of lines and branches | 99.7% lines, 99.0% branches | signoff coverage |
| mutants | 85% of 30, 70% of 20 in control | 86.7% and 95% | signoff mutants |

Bench, coverage and mutant figures come from `signoff run signoff/mre_engine.toml --only
lock,design,bench,coverage,mutants` on commit 72fa7b8. Layout figures come from the run records
in `runs/`, each of which names its commit.

## Building and testing

The project needs these tools on the machine: `signoff` (the sign-off command, which judges every
result), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 kit comes with the flow.

The test command is `make ci` (CI runs it through `.ci/run`, which installs the Debian packages it
uses). It runs `signoff run signoff/mre_engine.toml --only lock,design,bench,mutants`, the flow
through placement, the floorplan check and its bad case, and `signoff run --early` on the placed
database. The flow stages are `make synth`, `make floorplan` and `make place`, with results under
`build/flow`. `make image` draws the layout picture of a stage.

| Path | Contents |
|---|---|
| `rtl/` | the engine, one module per file |
| `tb/` | the self-checking testbench and the SRAM simulation models |
| `model/` | the reference model and the generator of `tests/cases/` |
| `flow/` | flow settings, constraints by mode, floorplan, pin order, power grid and scan scripts |
| `scripts/`, `mk/` | the project's own checks (floorplan, four-state reset, SLVT share) |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
