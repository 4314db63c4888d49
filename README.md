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

The design is not signed off. It has been placed and globally routed at 943 ps. Detailed routing,
GDS, the full sign-off run and the two functional revisions are still open.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock | 943 ps (1.06 GHz), SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | +23.3 ps at placement with ideal clocks ([place_retimed](runs/place_retimed.rst)); before the retiming, -19.0 ps after the clock tree and global route (TNS -43 ps) | [route_attempt](runs/route_attempt.rst) |
| hold | no negative slack at FF, 8 ps uncertainty | +4.5 ps after global route in func; shift misses up to 118 ps at the tree | [route_attempt](runs/route_attempt.rst) |
| throughput | at least 530 Mpps | 530.2 Mpps | bench workload run |
| latency | at most 14 cycles | 13 cycles | bench workload run |
| command acknowledge | at most 16 clk_ctrl cycles (interface) | 10 cycles | bench commands run |
| size | about 50,000 cells, CAM depth 4 to 16 | 55,290 at depth 4 (chosen), 57,444 at 8, 63,527 at 16 | [cam_depth_trial](runs/cam_depth_trial.rst) |
| SLVT share | at most 32% of cells | 4.8% after global route (3,423 of 71,083 cells without taps and macros) | [route_attempt](runs/route_attempt.rst) |
| start utilization | 46% of the L core | 45.93% | [route_attempt](runs/route_attempt.rst) |
| outline | 1.2 to 1 box, notch 40% W by 45% H | 311.04 by 259.20 um | [route_attempt](runs/route_attempt.rst) |
| scan | 16 chains, balanced within 10% | 731 to 732 flip-flops a chain, shift simulation passes after the tree | [route_attempt](runs/route_attempt.rst) |
| signal layers | M1 to M7 | global route uses M2 to M7, overflow 0 | [route_attempt](runs/route_attempt.rst) |
| static IR drop | at most 3% per rail | not measured | |
| DRC, LVS | no error beyond a stock block's | not measured (no GDS yet) | |
| RTL coverage | 90% of lines and branches | 99.7% lines, 99.4% branches | signoff coverage |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 20 of 20 | signoff mutants |

Bench, coverage and mutant figures come from `signoff run signoff/mre_engine.toml --only
design,bench,coverage,mutants` on the RTL of commit e594ea5. Layout figures come from the run
records in `runs/`, each of which names its commit. Only the placement figure covers the retiming of
the checksum fold in commit e594ea5; the clock-tree and routing figures predate it. The picture
above is the placement trial at CAM depth 8.

## Building and testing

The project needs these tools on the machine: `signoff` (the sign-off command, which judges every
result), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 kit comes with the flow.

The test command is `make ci` (CI runs it through `.ci/run`, which installs the Debian packages it
uses). It runs `signoff run signoff/mre_engine.toml --only lock,design,bench,mutants`, the flow
through placement, the floorplan check and its bad case, and `signoff run --early` on the placed
database. The flow stages are `make synth`, `make floorplan`, `make place`, `make cts`, `make route` and
`make final`, with results under `build/flow`. Each stage is redone when the content of its
inputs changes. `make image` draws the layout picture of a stage.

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
