# Hoverla-MRE

Hoverla-MRE is the RTP media-relay pinhole engine of a session border controller ASIC. It takes
the first 64 bytes of each frame on a 512-bit AXI4-Stream, finds the stream's pinhole through a
relay-address CAM and two hashed key banks, checks the source, SSRC and RFC 3550 sequence, keeps
per-stream statistics with interarrival jitter, rewrites addresses, ports and checksums, and
returns the header with a forward, drop or punt verdict, one header every two cycles at 1.06 GHz
(530 Mpps). A request and acknowledge port on a 250 MHz clock writes the tables and reads the
statistics. The block is built flat in ASAP7 with eleven SRAM macros on an L-shaped outline, and the
chip places 16 copies. It comes in two revisions: the base `mre_engine`, and `mre_engine_eco`,
which carries the two functional changes of the specification's Revisions section (jitter and
last transit kept for packets that repeat the stream's last RTP timestamp, and a sticky
source-change flag on the control port) made as an ECO on the base's routed database.

![routed layout of the base mre_engine at release 1.2](runs/images/release_run_1_2_layout.png)

The picture shows the base at release 1.2 as routed. Placed cells are grey (darker where they are
dense), and the eleven SRAM macros are dark, each labelled with its table and bank. The core clock
trunk down to the clock gates and leaf buffers is red, the core clock branches below them are
orange, and the control clock is blue. The notch is hatched.

## Release 1.2

Release 1.2 is commit e398720, and its run record and figures landed in the commits after it. The
configuration register at `0x0004` now reads the built CAM depth, since the control port takes the
top's `CAM_DEPTH` (commit 570e90c), and the testbench compares the register with the built depth,
at depths 8 and 16 as well as 4 (`make check-cam-depth`). At depth 4 the logic is that of release
1.1, and its synthesized netlist is the same byte for byte.

`make signoff SIGNOFF_RUN_ARGS=--record` at that commit, in a fresh clone with an empty build
folder on 8 threads, took 5 h 49 min on this machine, whose router needed about 30% more CPU time
than in the run of 1.1 ([release-run record](runs/release_run_1_2.rst)). It wrote the same
`runs/signoff.csv` as release 1.1, and every design figure of the tables below came out the same:

- The base `mre_engine` is signed off: SIGNOFF PASS, 27 checks passed, and all 11 of its own
  checks pass.
- The revision `mre_engine_eco` is not signed off and is released with the same pending row as
  1.1: SIGNOFF OPEN, every check passed but `equiv`, which leaves the same 4 CRC registers
  undecided (621 s), and all 12 of its own checks pass, `make check-register-equiv` among them.
- `make check-handoff-sdc` on the hand-off views gave the sign-off run's worst slacks within
  1.2 ps.

The release's databases were rebuilt on another machine from commit 5d2a250, which changes only
records and documents ([rebuild record](runs/release_1_2_rebuild.rst)). On them,
`signoff run signoff/mre_engine.toml --release` passed the release bars (SIGNOFF PASS, 29 passed,
every figure equal to `runs/signoff.csv`), and the revision's run gave SIGNOFF OPEN on the same
`equiv` row, with the same 4 registers undecided (604 s) and every other check passed.

## Release 1.1

Release 1.1 is commit 5b634f9, and its run record and figures landed in the commit after it. It
lowers the block's power by 16% outside the SRAMs in both revisions and keeps every target and
margin of release 1.0, with the RTL unchanged since commit e594ea5. The flow builds a clock tree of its own design (specification, section Clocks) whose
balancing chains sit behind the clock gates, with each macro clock gate beside its macro's clock
pin, and its repair stage repairs hold by delay stages at each endpoint's own pin. The revision's
first step puts the loads that it adds to one base net behind a buffer of its own.

`make signoff SIGNOFF_RUN_ARGS=--record` at that commit, in a fresh clone with an empty build
folder on 8 threads, took 4 h 05 min, of which the base's detailed routing 44 min
([release-run record](runs/release_run_1_1_second.rst)). Its figures are in `runs/signoff.csv`:

- The base `mre_engine` is signed off: SIGNOFF PASS, 27 checks passed, and all 11 of its own
  checks pass.
- The revision `mre_engine_eco` is not signed off and is released with one pending row: SIGNOFF
  OPEN, every check passed but `equiv`, and all 12 of its own checks pass. `equiv` leaves 4 of
  11,744 registers undecided, `u_key_lookup.bank_addr[1,2,6,9]`, the key banks' CRC hash, which
  neither change touches. Its SAT runs stop at a fixed 50,000 conflicts, which its `patience`
  setting does not raise, and these cones need up to 404,506, so the row in `signoff/pending` is
  a `tool:` row. The project's own `make check-register-equiv` stands in: it proves those four
  next states equal with a limit of 1,000,000 and fails on an XOR swapped for an XNOR and on a
  missing register. It proves the D-pin next state only, of flat netlists with no asynchronous set
  or clear.
- `signoff run signoff/mre_engine.toml --release`, run after the release run on the same base
  databases, passed the release bars: SIGNOFF PASS, 28 passed, its figures equal to
  `runs/signoff.csv` (19 of 19). It was not run on the revision, since a row is pending.
- `make handoff` wrote the views of both revisions, and `make check-handoff-sdc` read their
  stand-alone SDC files into plain OpenSTA sessions at SS, TT and FF and gave the sign-off run's
  worst slacks within 1.2 ps.

| Figure (base unless named) | Release 1.0 | Release 1.1 |
|---|---|---|
| power, `power_mw` (SRAMs at the 1.5 mW estimate) | 28.19 mW | 26.76 mW |
| power outside the SRAMs (goal: at least 15% below 1.0) | 8.905 mW | 7.473 mW (-16.1%) |
| revision: power outside the SRAMs | 8.940 mW | 7.506 mW (-16.0%) |
| clock network power, `clock_power_mw` | 5.17 mW | 3.71 mW |
| leakage of standard cells | 0.137 mW (1.5% of the power outside the SRAMs) | 0.127 mW (1.7%); no threshold-voltage recovery, as both are under 2% |
| mean `clk_core` insertion at SS / FF (aim: 330 ps at SS) | 457.1 / 275.2 ps | 353.4 / 231.3 ps |
| macro clock lead, all 11 macros (bar 15 to 45 ps) | 19.8 to 43.0 ps | 20.0 to 38.2 ps |
| hold buffers | 9,138 | 7,802 |
| placed cells, standard-cell area | 69,695, 10,251 um2 | 67,111, 9,920 um2 |
| setup in `func` at SS (bar +0.3 ps) | +0.3 ps | +14.7 ps |
| hold at FF in `func` and `shift` (bars +7.9, +4.0 ps) | +7.9, +4.0 ps | +9.2, +6.7 ps |
| revision: setup at SS, hold at FF in `func` and `shift` (bars +12.0, +8.4, +7.2 ps) | +12.5, +8.4, +7.2 ps | +15.5, +12.0, +12.0 ps |
| detailed routing of the base, 8 threads | 2 h 14 min | 44 min |
| `make signoff` from an empty build folder | not measured | 4 h 05 min |

Each 1.1 figure is from the release run above. Power is sign-off's own `power` check on the bench's
workload; insertion and macro leads are `make check-clock-lead`; hold buffers and leakage are
`scripts/power_breakdown.py` on the sign-off run's instance table. The 1.0 figures are from release
1.0's run and its records ([power record](runs/power_breakdown.rst)).

What is closed in 1.1: the power goal in both revisions (a goal of `signoff/mre_engine.toml` and
`signoff/mre_engine_eco.toml`, with 1.0's figures beside it), every bar of 1.0, the macro clock
lead, the stand-alone hand-off SDC files, and a release procedure that fits one session. What is
open: the revision's `equiv` row above, and the insertion aim, 353.4 ps at SS against 330 ps. Three
attempts, each in its record (tree design, clock power, hold repair), took it from 457.1 ps to
347.0 to 360.1 ps routed. What remains is five buffer levels from the clock pin to the clock
gates and one after them, across a block of 311 by 259 um.

## Release 1.0

Release 1.0 is commit 32fc53f, and `make signoff` in a checkout of that commit rebuilds it. Its
base was signed off (SIGNOFF PASS, 28 checks passed, all 10 own checks passed) with +0.3 ps of
setup and +4.0 ps of `shift` hold at FF, and its revision was released SIGNOFF OPEN on the same
`equiv` `tool:` row. `signoff run signoff/mre_engine.toml --release` passed the release bars on
its databases.

## Targets

Every figure is from the release run of 1.2 (`make signoff` at commit e398720), the sign-off
command's checks or the project's own checks in it, unless the row names another run.

| Target | Limit | Base `mre_engine` | Revision `mre_engine_eco` |
|---|---|---|---|
| verdict | SIGNOFF PASS | SIGNOFF PASS, 27 passed | SIGNOFF OPEN, equiv (`tool:` row) |
| core clock | 943 ps (1.06 GHz), SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | +14.7 ps setup at SS | +15.5 ps setup at SS |
| hold in func | no negative slack at SS, TT and FF, 8 ps uncertainty | +22.7, +19.7, +9.2 ps | +19.2, +18.7, +12.0 ps |
| shift mode | 100 MHz, setup and hold at every corner | setup +149.6 ps, hold +6.7 ps at FF | setup +145.5 ps, hold +12.0 ps at FF |
| control clock | 250 MHz, 120 ps setup uncertainty | met | met |
| clock-pin slew | at most 60 ps at TT | 45.1 ps | 57.4 ps |
| port-register skew | at every corner, registers on port paths within 5% of the period (47.2 ps) or 30 ps of the mean | 20.4 ps of 47.2 at SS (`clk_core`) | 20.2 ps of 47.2 at SS (`clk_core`) |
| throughput | at least 530 Mpps | 530.2 Mpps | 530.2 Mpps |
| latency | at most 14 cycles | 13 cycles | 13 cycles |
| command acknowledge | at most 16 `clk_ctrl` cycles | 10 cycles | 10 cycles |
| size | about 50,000 cells, CAM depth 4 to 16 | 55,064 synthesized at depth 4, 67,111 placed | 55,504 synthesized, 67,366 placed |
| ECO cells per change | at most 200 added, moved or resized | | 162 and 69 added, none moved or resized (own count of each step) |
| frozen base | ports, pins, pin order, outline, placement | | 0 changes; the revision's repair added 24 cells and resized 3 of its own, and the swap step changed the threshold voltage of 8 cells |
| SLVT share | at most 32% of cells | 3.45% (2,312 of 67,111) | 3.48% (2,343 of 67,366) |
| utilization | 46% of the L core at the start | 45.9% at the start, 48.2% at the end | 45.9% at the start, 48.2% at the end |
| outline | 1.2 to 1 box, notch 40% W by 45% H | 311.04 by 259.20 um | the base's, kept |
| scan | 16 chains, balanced within 10% | shift simulation passes, 731 to 732 a chain | shift simulation passes, 731 to 739 a chain |
| signal layers | M1 to M7 | M2 to M7, 0 router violations | M2 to M7, 0 router violations |
| static IR drop | at most 3% per rail | 0.87%, power 26.8 mW (estimate) | 0.87%, power 26.8 mW (estimate) |
| DRC, LVS | no error beyond a stock block's | pass | pass |
| macro clock lead | 15 to 45 ps at SS and FF | all 11 within (20.0 to 38.2 ps) | all 11 within (20.1 to 36.5 ps) |
| RTL coverage | 90% of lines and branches | 99.7% lines, 99.4% branches | 99.7% lines, 99.4% branches |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| equivalence | every register proved | proved | 4 of 11,744 undecided; own proof 4 of 4 |

The notch position is from the first full pass ([first pass](runs/first_pass.rst)); the swaps
that give the revision its setup margin are described in the revision's record, section "Swaps
without the router" ([revision](runs/eco_revision.rst)). The engine is one flat level, so there is
no hierarchy to time flat. [Run table](runs/runs.rst).

## Building and testing

The project needs these tools on the machine: `signoff` (the sign-off command, which judges every
result), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 kit comes with the flow.

The test command is `make ci` (CI runs it through `.ci/run`, which installs the Debian packages it
uses). It runs the reference model's tests, `signoff run signoff/mre_engine.toml --only
lock,design,bench,coverage,mutants`, `signoff run signoff/mre_engine_eco.toml --only
lock,design,bench` on the patched RTL, the testbench at CAM depths 8 and 16 on both revisions
(`make check-cam-depth`, whose bench compares the configuration register with the built depth),
the flow through placement, the four-state reset check, the floorplan check and their bad cases,
and `signoff run --early` on the placed database. The tests in `tests/cases/` are written for
depth 4, so the runs at 8 and 16 use the bench's own traffic, which looks up relay entries 0 and 1
only. There every entry reads 0 after a core reset, the last entry is written and read back, and
the slots above the depth read 0 after a write, but no header looks up an entry from 4 up.

The flow stages are `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make
final`, and `make repair`, the clock, slew and timing repair on the routed database, whose result
is the base's signed-off database; results are under `build/flow`. Each stage is redone when the content of its inputs changes, whatever the file dates
say. The revision `mre_engine_eco` is built on the repaired base from the patches in `eco/`: `make
eco-sources` applies them to copies of `rtl/` and `tb/`, `make eco-synth` synthesizes each step,
`make eco-place` copies each step's changed logic into the routed database and places it beside
the units it changes, and `make eco-route` repairs and routes it with the repair stage, leaving
the clock tree alone, and then swaps the threshold voltage of the cells that the routed setup
needs, chosen on the final report's extraction and made with no router loaded, so that no wire
changes. `make handoff` writes the views
of both revisions for chip integration (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode
and pin order) into `build/handoff/mre_engine` and `build/handoff/mre_engine_eco`. Its SDC files stand alone, each port timed against a named register clock pin, and `make check-handoff-sdc` reads them into plain OpenSTA sessions at SS, TT and FF; in the release run of 1.2 it gave the sign-off run's worst slacks within 1.2 ps. `make picture`
draws the layout picture from the routed database.

`make signoff` rebuilds both revisions from a clean checkout to GDS (the base through `make
repair`), runs the whole `signoff run`
on `signoff/mre_engine.toml` and `signoff/mre_engine_eco.toml`, and then the project's own checks
on each, with their bad cases: the scan shift simulation through every chain of the final netlist,
the four-state reset simulation of the final netlist, the SLVT share, the utilization of the L core
at the start and the end, and the macro clock lead with the insertion delay; on the base the room
left for the revision, and on the revision the cell counts of each change, the next-state proof
of the registers that `equiv` leaves undecided, and the swap script's refusal of bad swap lists;
on both, the hand-off views and the check of their stand-alone SDC files with its bad case. The base's sign-off run goes on while the revision is built, and
the revision's while the own checks run. `make signoff SIGNOFF_RUN_ARGS=--record` writes
the runs' figures to `runs/signoff.csv`. `signoff` checks the
port-register skew itself. The summary at the end lists each sign-off run as PASS, OPEN (the
rows of `signoff/pending` stand, and `make signoff` does not fail on it) or FAIL, and each own
check as PASS or FAIL. Only SIGNOFF PASS with every own check passing is signed off.

| Path | Contents |
|---|---|
| `rtl/` | the engine, one module per file |
| `tb/` | the self-checking testbench and the SRAM simulation models |
| `model/` | the reference model and the generator of `tests/cases/` |
| `flow/` | flow settings, constraints by mode, floorplan, pin order, power grid and scan scripts |
| `scripts/`, `mk/` | the project's own checks (CAM depth, floorplan, four-state reset, SLVT share, scan shift, utilization, macro clock lead, room for the revision, revision cell counts, register next-state proof, hand-off SDC) and measurements (power estimate before routing, power breakdown, hold buffers by cause) |
| `signoff/` | the sign-off configuration and the locked limits |
| `eco/` | the two functional changes of `mre_engine_eco`, as patches to `rtl/` and `tb/` |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
