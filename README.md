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

![routed layout of the base mre_engine at release 1.0](runs/images/release_1_0_layout.png)

The picture shows the base at release 1.0 as routed. Placed cells are grey (darker where they are
dense), and the eleven SRAM macros are dark, each labelled with its table and bank. The core clock
trunk down to the clock gates and leaf buffers is red, the core clock branches below them are
orange, and the control clock is blue. The notch is hatched.

## Release 1.0

Release 1.0 is commit 32fc53f. `make signoff SIGNOFF_RUN_ARGS=--record` at that commit, in a fresh
clone (its build folder held earlier results, each stage of which was found up to date by the
content of its inputs), gave the figures below, which are in `runs/signoff.csv`:

- The base `mre_engine` is signed off: SIGNOFF PASS, 28 checks passed, and all 10 of its own
  checks pass. Its margins are thin: +0.3 ps of setup on the statistics bypass and +4.0 ps of
  shift-mode hold at FF.
- The revision `mre_engine_eco` is not signed off and is released with one pending row: SIGNOFF
  OPEN, every check passed but `equiv`, and all 11 of its own checks pass. `equiv` leaves 4 of
  11,744 registers undecided, `u_key_lookup.bank_addr[1,2,6,9]`, the key banks' CRC hash, which
  neither change touches. Its SAT runs stop at a fixed 50,000 conflicts, which its `patience`
  setting does not raise, and these cones need up to 404,506, so the row in `signoff/pending` is
  a `tool:` row. The project's own `make check-register-equiv` stands in: it proves those four
  next states equal with a limit of 1,000,000 and fails on an XOR swapped for an XNOR and on a
  missing register. It proves the D-pin next state only, of flat netlists with no asynchronous set
  or clear.
- `signoff run signoff/mre_engine.toml --release`, run after the release run on the same base
  databases (commit 24d1cde, which changed no input of the base), passed the release bars: SIGNOFF
  PASS, 29 passed, its figures equal to `runs/signoff.csv`. It was not run on the revision, since a
  row is pending.
- `make handoff` wrote the views of both revisions from the same databases.

What is open: the revision's `equiv` row above; the base's thin margins; the RTL has been frozen
at commit e594ea5 since the third pass and the revision's changes are patches in `eco/`.

## Release 1.1, in progress

Release 1.1 lowers the block's power, both revisions, without giving up a target or margin of
1.0. It is not released. Release 1.0 stays the signed-off release, built by `make signoff` in a
checkout of commit 32fc53f, and `runs/signoff.csv` keeps its figures.

The flow builds a clock tree of its own design (specification, section Clocks), whose balancing
chains sit behind the clock gates, and its repair stage repairs hold by delay stages at each
endpoint's own pin, timed at the fast corner alone as sign-off times it
([clock-power record](runs/clock_power.rst), [hold-repair record](runs/hold_repair.rst)). The
release procedure, `make signoff SIGNOFF_RUN_ARGS=--record` in a fresh clone of commit cb303f9
with an empty build folder on 8 threads, took 4 h 04 min, of which the base's detailed routing
43 min ([release-run record](runs/release_run_1_1.rst)). It gave:

- the base: SIGNOFF PASS, 27 checks passed, every bar of 1.0 held, and the power goal met; of its
  own checks, `check-clock-lead` failed, with statistics bank 2 leading by 47.1 ps at SS against
  the 15 to 45 ps bar, and the other ten passed;
- the revision: SIGNOFF OPEN on its `equiv` `tool:` row alone, 27 passed, hold and power goal
  met, but setup at SS of +3.2 ps against its bar of +12.0 ps; of its own checks,
  `check-clock-lead` failed on the same bank (14.0 ps at FF), and the other eleven passed;
- the hand-off views of both revisions, and their SDC checks passed.

| Figure (repaired base unless named) | Release 1.0 | Hold-repair trial | Release run of 1.1 |
|---|---|---|---|
| power, `power_mw` (macros at the 1.5 mW estimate) | 28.19 mW | 26.76 mW | 26.76 mW |
| power outside the macros (goal: at least 15% below 1.0, 7.569 mW) | 8.905 mW | 7.477 mW (-16.0%) | 7.473 mW (-16.1%) |
| revision `mre_engine_eco`: power outside the macros (goal 7.599 mW) | 8.940 mW | 7.511 mW (-16.0%) | 7.507 mW (-16.0%) |
| clock network power, `clock_power_mw` | 5.17 mW | 3.72 mW | 3.70 mW |
| leakage of standard cells | 0.137 mW (1.5% of the power outside the macros) | 0.126 mW (1.7%) | 0.127 mW (1.7%); no threshold-voltage recovery, as all are under 2% |
| mean `clk_core` insertion at SS / FF, lead check (aim: 330 ps at SS) | 457.1 / 275.2 ps | 347.0 / 227.5 ps | 360.1 / 236.7 ps |
| macro clock lead within 15 to 45 ps | 11 of 11 | 11 of 11 | 10 of 11 (base and revision) |
| hold buffers (power-breakdown group) | 9,138 | 7,988 | 8,195 |
| standard-cell area, sign-off | 10,251 um2 | 9,911 um2 | 9,952 um2 |
| sign-off: setup in `func` at SS (bar +0.3 ps) | +0.3 ps | +11.8 ps | +4.1 ps |
| sign-off: hold in `func` and `shift` at FF (bars +7.9, +4.0 ps) | +7.9, +4.0 ps | +9.9, +10.3 ps | +8.6, +8.6 ps |
| revision: setup at SS, hold in `func` and `shift` at FF (bars +12.0, +8.4, +7.2) | +12.5, +8.4, +7.2 ps | +13.8, +12.2, +11.7 ps | **+3.2**, +11.5, +11.5 ps |
| detailed route of the base, 8 threads | 2 h 14 min | not run again | 43 min |
| `make signoff` from an empty build folder | n/m | n/a | 4 h 04 min |

The 1.0 column is from release 1.0's run and a rebuild of release 1.0 from a clean checkout of
commit 0eac91a, whose flow inputs are those of 32fc53f ([power record](runs/power_breakdown.rst)).
The hold-repair trial ran the changed repair stage on an earlier run's database (commit 7688093's
flow). The power figures are sign-off's own `power` check; insertion and macro leads are `make
check-clock-lead`'s script on the same databases, and hold buffers the power-breakdown script's
group.

What is open for 1.1:

- The revision's setup bar. Its worst path is a base path (+11.5 ps on the base) through a net
  on which the statistics change hangs 32 new loads; the repair session estimated that net from
  its placement, and its wire to the path's next buffer read 5.0 ps there and 33.0 ps routed.
  The swap step then found every cell on the path already SLVT. The revision's first step now
  puts those loads behind a buffer of their own; a trial of that change on this run's base gave
  the revision +14.4 ps of setup at sign-off (record, section Trial), but no release run has
  included it yet.
- The lead of statistics bank 2. Its lead at SS and at FF differ by 29.3 ps against a bar 30 ps
  wide, since its clock gate sits about 41 um from the clock pin, so the route's drift of about
  2 ps takes it out of the bar.
- The insertion aim: 360.1 ps at SS against 330 ps, after the attempts of the clock-tree,
  tree-design and clock-power records (best routed figure 347.0 ps, hold-repair trial).
- A release run that passes all of the above.

## Targets

Every figure is from the release run (`make signoff` at commit 32fc53f), the sign-off command's
checks or the project's own checks in it, unless the row names another run.

| Target | Limit | Base `mre_engine` | Revision `mre_engine_eco` |
|---|---|---|---|
| verdict | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF OPEN, equiv (`tool:` row) |
| core clock | 943 ps (1.06 GHz), SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | +0.3 ps setup at SS | +12.5 ps setup at SS |
| hold in func | no negative slack at SS, TT and FF, 8 ps uncertainty | +18.3, +14.4, +7.9 ps | +18.3, +14.4, +8.4 ps |
| shift mode | 100 MHz, setup and hold at every corner | setup +107.6 ps, hold +4.0 ps at FF | setup +104.6 ps, hold +7.2 ps at FF |
| control clock | 250 MHz, 120 ps setup uncertainty | met | met |
| clock-pin slew | at most 60 ps at TT | 48.4 ps | 52.2 ps |
| port-register skew | at every corner, registers on port paths within 5% of the period (47.2 ps) or 30 ps of the mean | 37.3 ps of 47.2 at SS (`clk_core`) | 37.3 ps of 47.2 at SS (`clk_core`) |
| throughput | at least 530 Mpps | 530.2 Mpps | 530.2 Mpps |
| latency | at most 14 cycles | 13 cycles | 13 cycles |
| command acknowledge | at most 16 `clk_ctrl` cycles | 10 cycles | 10 cycles |
| size | about 50,000 cells, CAM depth 4 to 16 | 55,064 synthesized at depth 4, 69,695 placed | 55,504 synthesized, 69,939 placed |
| ECO cells per change | at most 200 added, moved or resized | | 161 and 69 added, none moved or resized (own count of each step) |
| frozen base | ports, pins, pin order, outline, placement | | 0 changes; both changes with their repair: 244 added (161 + 69 + 14 repair cells), 0 removed, 7 resized (5 of them threshold-voltage swaps), 0 moved |
| SLVT share | at most 32% of cells | 4.09% (2,848 of 69,695) | 4.11% (2,876 of 69,939) |
| utilization | 46% of the L core at the start | 45.9% at the start, 48.7% at the end | 45.9% at the start, 48.7% at the end |
| outline | 1.2 to 1 box, notch 40% W by 45% H | 311.04 by 259.20 um | the base's, kept |
| scan | 16 chains, balanced within 10% | shift simulation passes, 731 to 732 a chain | shift simulation passes, 731 to 743 a chain |
| signal layers | M1 to M7 | M2 to M7, 0 router violations | M2 to M7, 0 router violations |
| static IR drop | at most 3% per rail | 0.80%, power 28.2 mW (estimate) | 0.80%, power 28.2 mW (estimate) |
| DRC, LVS | no error beyond a stock block's | pass, 0 open nets | pass, 0 open nets |
| macro clock lead | 15 to 45 ps at SS and FF | all 11 within (19.8 to 43.0 ps) | all 11 within (19.8 to 44.3 ps) |
| RTL coverage | 90% of lines and branches | 99.7% lines, 99.4% branches | 99.7% lines, 99.4% branches |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| equivalence | every register proved | proved | 4 of 11,744 undecided; own proof 4 of 4 |

The chain lengths and the notch position are from the first full pass and the revision's record
([first pass](runs/first_pass.rst), [revision](runs/eco_revision.rst)); the swaps that give the
revision its setup margin are in the revision's record, section "Swaps without the router". The
engine is one flat level, so there is no hierarchy to time flat. [Run table](runs/runs.rst).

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
the clock tree alone, and then swaps the threshold voltage of the cells that the routed setup
needs, chosen on the final report's extraction and made with no router loaded, so that no wire
changes. `make handoff` writes the views
of both revisions for chip integration (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode
and pin order) into `build/handoff/mre_engine` and `build/handoff/mre_engine_eco`. Its SDC files stand alone, each port timed against a named register clock pin, and `make check-handoff-sdc` reads them into plain OpenSTA sessions at SS, TT and FF; on a rebuild of release 1.0 it gave the sign-off slacks. `make picture`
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
| `scripts/`, `mk/` | the project's own checks (floorplan, four-state reset, SLVT share, scan shift, utilization, macro clock lead, room for the revision, revision cell counts, register next-state proof, hand-off SDC) and measurements (power estimate before routing, power breakdown, hold buffers by cause) |
| `signoff/` | the sign-off configuration and the locked limits |
| `eco/` | the two functional changes of `mre_engine_eco`, as patches to `rtl/` and `tb/` |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
