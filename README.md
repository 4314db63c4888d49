# Hoverla-MRE

Hoverla-MRE is the RTP media-relay pinhole engine of a session border controller ASIC. It takes
the first 64 bytes of each frame on a 512-bit AXI4-Stream, finds the stream's pinhole through a
relay-address CAM and two hashed key banks, checks the source, SSRC and RFC 3550 sequence, keeps
per-stream statistics with interarrival jitter, rewrites addresses, ports and checksums, and
returns the header with a forward, drop or punt verdict, one header every two cycles at 1.06 GHz
(530 Mpps). A request and acknowledge port on a 250 MHz clock writes the tables and reads the
statistics. The block is built flat in ASAP7 with eleven SRAM macros on an L-shaped outline, and the
chip places 16 copies.

![routed layout of the base after the repair stage: cells and M1 grey, M2 blue, M3 green, M4 brown, macros black, notch at the top right](runs/images/base_repaired.png)

The base `mre_engine` is the third full pass (RTL e594ea5, flow of commit bc01802), which `make
final` rebuilt from an empty build folder with the same figures, finished by the repair stage on
its routed database (`make repair`, [record](runs/route_repair.rst)). The repair splits clock nets
that hung registers on trunk wires, sizes the macro clock delay stages, repairs slew, setup and
hold with estimated parasitics for the nets that it makes, and routes the changed nets again with
0 router violations. `signoff run signoff/mre_engine.toml --record` on the repaired database gives
SIGNOFF PASS with all 28 checks passed (setup +0.3 ps,
shift-mode hold +4.0 ps at FF, clock-pin slew 48.4 ps at TT, signal slew met), and the project's
own checks pass on it, the macro clock lead of all 11 macros included. The base is signed off on
that database, which `make signoff` builds. On a clean checkout with an empty build folder, `make
repair` at commit 2bc74fe built the base again, and `make signoff SIGNOFF_RUN_ARGS=--record` at
commit 9f487f1 found those stages up to date by content and gave SIGNOFF PASS for
`signoff/mre_engine.toml` (28 passed, every figure equal to `runs/signoff.csv`) and all 10 of the
base's own checks passing. The margins are thin (+0.3 ps setup on the statistics bypass, +4.0 ps
shift hold).

The revision `mre_engine_eco` is not signed off. It carries both functional changes of the
specification's Revisions section and is built on the base's repaired database with 0 router
violations ([record](runs/eco_revision.rst)): 161 and 69 cells for the two changes, 14 cells of
its own timing and slew repair, and none of the base's cells moved or removed. Its sign-off run
passes 26 checks, DRC, LVS, IR drop and the frozen placement among them, and the project's own
checks all pass. Two items are open. Setup in `func` at SS misses by 1.2 ps on one endpoint of the
statistics bypass, which the first change extends. A stage of threshold-voltage swaps on the
routed revision met it (+12.5 ps) in that `make signoff` run but left 11 nets open, so it was taken
out again ([record](runs/eco_revision.rst)). `equiv` leaves 4 registers of the key banks' CRC hash
undecided, logic that neither change touches, because its SAT runs stop at a fixed 50,000
conflicts; this is listed as a `tool:` row in `signoff/pending`, and the project's own `make
check-register-equiv` stands in and proves those four next states equal with a limit of 1,000,000
(it fails on an XOR swapped for an XNOR and on a missing register). The RTL is frozen at commit
e594ea5. No release has been made, since no `make signoff` has yet passed both revisions.

## Targets

| Target | Limit | Base, measured | Revision, measured | Run |
|---|---|---|---|---|
| core clock | 943 ps (1.06 GHz), SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | +0.3 ps setup at SS, met | -1.2 ps setup at SS on 1 endpoint | [repair](runs/route_repair.rst), [revision](runs/eco_revision.rst) |
| hold in func | no negative slack at SS, TT and FF, 8 ps uncertainty | met at every corner (+7.9 ps at FF) | met at every corner (+8.4 ps at FF) | [repair](runs/route_repair.rst), [revision](runs/eco_revision.rst) |
| shift mode | 100 MHz, hold at every corner | setup met, hold +4.0 ps at FF | setup met, hold +7.2 ps at FF | [repair](runs/route_repair.rst), [revision](runs/eco_revision.rst) |
| control clock | 250 MHz, 120 ps setup uncertainty | met | met | [first pass](runs/first_pass.rst), [revision](runs/eco_revision.rst) |
| clock-pin slew | at most 60 ps at TT (sign-off) | 48.4 ps, met | 52.2 ps, met | [repair](runs/route_repair.rst), [revision](runs/eco_revision.rst) |
| port-register skew | within 30 ps or 5% of the mean (sign-off) | passes (spread 52.4 ps) | passes (spread 51.0 ps) | [repair](runs/route_repair.rst), [revision](runs/eco_revision.rst) |
| throughput | at least 530 Mpps | 530.2 Mpps | 530.2 Mpps | bench workload run |
| latency | at most 14 cycles | 13 cycles | 13 cycles | bench workload run |
| command acknowledge | at most 16 clk_ctrl cycles (interface) | 10 cycles | 10 cycles | bench commands run |
| size | about 50,000 cells, CAM depth 4 to 16 | 55,064 synthesized at depth 4, 69,695 placed and routed | 55,504 synthesized, 69,939 placed and routed (the base plus 244) | [repair](runs/route_repair.rst), [revision](runs/eco_revision.rst) |
| SLVT share | at most 32% of cells | 4.09% (2,848 of 69,695) | 4.11% (2,871 of 69,939) | [repair](runs/route_repair.rst), [revision](runs/eco_revision.rst) |
| utilization | 46% of the L core at the start | 45.9% at the start, 48.7% at the end | 45.9% at the start, 48.7% at the end | [repair](runs/route_repair.rst), [revision](runs/eco_revision.rst) |
| outline | 1.2 to 1 box, notch 40% W by 45% H | 311.04 by 259.20 um, notch from (186.6, 142.6) | the base's, kept | [first_pass](runs/first_pass.rst) |
| scan | 16 chains, balanced within 10% | 731 to 732 flip-flops a chain, shift simulation passes on the final netlist | 12 new flip-flops in existing chains, 731 to 743 a chain, shift simulation passes on the final netlist | [first_pass](runs/first_pass.rst), [revision](runs/eco_revision.rst) |
| signal layers | M1 to M7 | M2 to M7, 0 router violations | M2 to M7, 0 router violations | [repair](runs/route_repair.rst), [revision](runs/eco_revision.rst) |
| static IR drop | at most 3% per rail | 0.80%, power 28.2 mW (estimate) | 0.80%, power 28.2 mW (estimate) | [repair](runs/route_repair.rst), [revision](runs/eco_revision.rst) |
| DRC, LVS | no error beyond a stock block's | DRC passes, LVS passes | DRC passes, LVS passes | [repair](runs/route_repair.rst), [revision](runs/eco_revision.rst) |
| macro clock lead | 15 to 45 ps at SS and FF | all 11 within (19.8 to 43.0 ps) | all 11 within (19.8 to 44.3 ps) | [repair](runs/route_repair.rst), [revision](runs/eco_revision.rst) |
| RTL coverage | 90% of lines and branches | 99.7% lines, 99.4% branches | 99.7% lines, 99.4% branches | signoff coverage |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20 | signoff mutants |

The base's layout and sign-off figures come from `signoff run signoff/mre_engine.toml --record
-j 14` on the repaired database (`make repair` with the repair stage of commit 057e07d, on the third pass
rebuilt from an empty build folder at commit 4412c33), and its own checks from the same database; the rows marked first pass are that pass's. The revision's figures come
from `signoff run signoff/mre_engine_eco.toml --record -j 14` and the project's own checks on its
routed database, made by `make eco-route` with the repair stage of commit 057e07d on the base's
repaired database. Both runs'
figures are in `runs/signoff.csv`. The engine is one flat level, so there is no hierarchy to time
flat.

## Building and testing

The project needs these tools on the machine: `signoff` (the sign-off command, which judges every
result), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 kit comes with the flow.

The test command is `make ci` (CI runs it through `.ci/run`, which installs the Debian packages it
uses). It runs the reference model's tests, `signoff run signoff/mre_engine.toml --only
lock,design,bench,coverage,mutants`, `signoff run signoff/mre_engine_eco.toml --only
lock,design,bench` on the patched RTL, the flow through placement, the four-state reset check, the
floorplan check and their bad cases, and `signoff run --early` on the placed database.

The flow stages are `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make
final`, and `make repair`, the clock, slew and timing repair on the routed database, whose result
is the base's signed-off database; results are under `build/flow`. Each stage is redone when the content of its inputs changes, whatever the file dates
say. The revision `mre_engine_eco` is built on the repaired base from the patches in `eco/`: `make
eco-sources` applies them to copies of `rtl/` and `tb/`, `make eco-synth` synthesizes each step,
`make eco-place` copies each step's changed logic into the routed database and places it beside
the units it changes, and `make eco-route` repairs and routes it with the repair stage, leaving
the clock tree alone. `make handoff` writes the views
of both revisions for chip integration (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode
and pin order) into `build/handoff/mre_engine` and `build/handoff/mre_engine_eco`. `make picture`
draws the layout picture from the routed GDS.

`make signoff` rebuilds both revisions from a clean checkout to GDS (the base through `make
repair`), runs the whole `signoff run`
on `signoff/mre_engine.toml` and `signoff/mre_engine_eco.toml`, and then the project's own checks
on each, with their bad cases: the scan shift simulation through every chain of the final netlist,
the four-state reset simulation of the final netlist, the SLVT share, the utilization of the L core
at the start and the end, and the macro clock lead with the insertion delay; on the base the room
left for the revision, and on the revision the cell counts of each change and the next-state proof
of the registers that `equiv` leaves undecided. `make signoff SIGNOFF_RUN_ARGS=--record` writes
the runs' figures to `runs/signoff.csv`. `signoff` checks the
port-register skew itself. Only SIGNOFF PASS with every own check passing is signed off.

| Path | Contents |
|---|---|
| `rtl/` | the engine, one module per file |
| `tb/` | the self-checking testbench and the SRAM simulation models |
| `model/` | the reference model and the generator of `tests/cases/` |
| `flow/` | flow settings, constraints by mode, floorplan, pin order, power grid and scan scripts |
| `scripts/`, `mk/` | the project's own checks (floorplan, four-state reset, SLVT share, scan shift, utilization, macro clock lead, room for the revision, revision cell counts, register next-state proof) |
| `signoff/` | the sign-off configuration and the locked limits |
| `eco/` | the two functional changes of `mre_engine_eco`, as patches to `rtl/` and `tb/` |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
