Second release run of the 1.1 flow
==================================

The release procedure was run a second time, on commit 5b634f9: ``make signoff
SIGNOFF_RUN_ARGS=--record`` in a fresh clone, with ``build/`` a link to an empty folder, on 8
threads. Against the first run (record ``release_run_1_1``), the flow has two changes: the
revision's first step puts the new loads that it hangs on one base net behind a buffer of their
own (commit 1c79f7a), and the tree stage puts each macro clock gate back beside its macro's clock
pin after the tree builder has moved it (commit 5b634f9, section "Macro clock gates beside their
pins" below). The make log of this record is the run's own output with a time stamp on each line.

It ended with ``make signoff`` passing, every own check passed, and every bar of release 1.0 held
or bettered:

- the base ``mre_engine``: SIGNOFF PASS, 27 checks passed, all 11 own checks passed, and setup at
  SS +14.7 ps, hold at FF +9.2 ps in ``func`` and +6.7 ps in ``shift`` (bars +0.3, +7.9, +4.0);
- the revision ``mre_engine_eco``: SIGNOFF OPEN on its ``equiv`` ``tool:`` row alone, 27 passed,
  all 12 own checks passed, and setup at SS +15.5 ps, hold at FF +12.0 ps in both modes (bars
  +12.0, +8.4, +7.2);
- the hand-off views of both revisions, and ``check-handoff-sdc`` and its bad case passed.

``runs/signoff.csv`` was written by this run and is committed from it. This run is release 1.1.

Wall time by stage
------------------

From the time stamps of the make log (start 03:36:20, end 07:40:56):

========================================================  ===================  ========================================
Stage                                                     Wall time            Notes
========================================================  ===================  ========================================
synthesis                                                 1 min 17 s
floorplan                                                 1 min 08 s
placement                                                 6 min 29 s
tree stage and its ``shift`` hold step                    7 min 24 s
global and detailed routing                               59 min 18 s          detailed router 44 min 15 s, peak 30.4 GB
final report and GDS                                      5 min 03 s
repair stage (sessions, route, final report)              54 min 58 s          router 41 min 6 s, peak 31.7 GB
revision: sources, both steps, repair, swap, final, GDS   1 h 14 min 35 s      router 42 min 26 s, peak 31.4 GB
hand-off views of both revisions                          7 min 56 s
base sign-off run, ``-j 4``, beside the revision's build  45 min 08 s          not on the critical path
revision sign-off run, ``-j 10``, beside the own checks   20 min 55 s
own checks and hand-off SDC checks, to the summary        26 min 28 s
**total**                                                 **4 h 04 min 36 s**
========================================================  ===================  ========================================

The whole procedure from an empty build folder fits one session with nearly two hours to spare, as
in the first run (4 h 03 min 37 s).

Macro clock gates beside their pins
-----------------------------------

The first run missed the lead bar on statistics bank 2, whose lead at SS and at FF differed by
29.3 ps against a bar 30 ps wide. An ``odb`` reading of that run's databases traced the cause. The
placer had left every macro clock gate beside its macro's clock pin, but in the tree stage's
database every ``ICGx8DC`` stood level with the middle of its macro, and the gates of statistics
banks 2 and 3 on the far side of their macros::

   3_place  u_stats.g_bank[2].u_sram.u_macro_clock_gate.u_icg   ICGx2     130.0  255.7
   4_cts    u_stats.g_bank[2].u_sram.u_macro_clock_gate.u_icg   ICGx8DC   183.8  214.9
   clock pin of u_stats.g_bank[2].u_sram.u_macro                          148.4  256.5

The tree builder moves every clock gate to the middle of its output net's box, and a macro gate's
output net ends on the macro, which the builder takes at its middle. Moving the gate before the
builder ran did not help: the builder moved it back. The gate of bank 2 then drove the clock pin
over about 77 um of wire, and its feed reached it over a further 72 um. Wire delay is the same at
both corners, while the registers' branches are mostly cells, about 1.5 times slower at SS than at
FF, so that bank's lead spread by 29 ps between the corners.

The tree script now notes a site in the channel beside each macro clock pin, level with it,
before the builder runs, builds the macro feeds towards it, and puts the gate back on it after the
builder, ahead of the macro chains and the detailed placement. The tree stage was first run with
that change on a copy of the first run's placement, and this run repeated it exactly::

   clock: macro gate u_stats.g_bank\[2\].u_sram.u_macro_clock_gate.u_icg back beside its pin at 143.3 256.3 from 183.8 214.9
   clock: u_stats.g_bank\[2\].u_sram.u_macro   on clock_delay_1490_net   chain  5, slow  325.0 fast  198.6 ps, lead  33.2 slow  31.8 fast
   clock: register mean slow 356.0 fast 232.0 ps, 1491 delay cells

After routing, the repair stage's clock session set the leads as before, now with room at both
corners::

   repair: u_stats.g_bank[2].u_sram.u_macro leads by 55.8 ps slow, 46.9 ps fast
   repair: u_stats.g_bank[2].u_sram.u_macro leads by 39.0 ps slow, 37.6 ps fast after 1 stages
   repair: u_stats.g_bank[2].u_sram.u_macro leads by 21.7 ps slow, 28.0 ps fast after 2 stages

=================================  ======================  ======================
Macro clock lead, SS and FF        First run               This run
=================================  ======================  ======================
statistics bank 2, tree stage      32.2 / 7.2 ps           33.2 / 31.8 ps
all 11 macros, tree stage          7.2 to 44.1 ps          21.4 to 36.4 ps
macro chain cells, tree stage      36                      51
all 11 macros, routed base         17.5 to 47.1 ps         20.0 to 38.2 ps
all 11 macros, routed revision     14.0 to 42.5 ps         20.1 to 36.5 ps
worst setup at global route        +10.25 ps               +10.73 ps
overflow at global route           0                       0
=================================  ======================  ======================

Base
----

The routers ended with 0 violations in each of the three routes. Global routing of the base:
``Total 7528570 1230205 16.34% 0 / 0 / 0`` (no overflow).

Repair stage session lines::

   repair: func after slew and setup
   worst slack max 10.5
   repair: hold func, 76 stages on 75 endpoints, 0 left short
   repair: hold shift, 139 stages on 139 endpoints, 1 left short
   repair: hold shift, u_ctrl_regs.cmd_wdata[111]$_DFF_P_/D left at 1.5 ps (setup)
   repair: 278 cells added, 0 removed, 3 resized, 0 moved, 282 neighbours, 1285 nets routed again, 278 of them made again
   [INFO DRT-0267] cpu time = 05:05:11, elapsed time = 00:41:06, memory = 28933.76 (MB), peak = 31739.68 (MB)

The shift session frees ``scan_en``, so it times that register's functional input as well. It
left the endpoint at 1.5 ps, because its functional setup lies outside the 100 ps window that the
functional session writes, and the session then takes it at 100 ps and lets a stage cost at most
a third of that. Sign-off, with ``scan_en`` held at 1, read the same endpoint at +6.7 ps, its
worst ``shift`` hold at FF.

Sign-off (``signoff run signoff/mre_engine.toml -j 4 --record``)::

   PASS  slack        39 of 39 items passed, 452 s
   PASS  power        4 of 4 items passed, 790 s
   PASS  clocks       13 of 13 items passed, 1384 s
   PASS  drc          3 of 3 items passed, 2702 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_mpps=530.2 bench_latency_cycles=13 bench_command_ack_cycles=10 synth_cells=55064 die_area_um2=80622 core_area_um2=78177 cell_area_um2=9920 wire_length_um=7.1167e+05 power_mw=26.761 period_ns=0.943 setup_slack_ns=0.014655 ... power_outside_macros_mw=7.4734
   SIGNOFF PASS mre_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Worst paths, from the sign-off run's timing tables (``timing/MODE/CORNER/sta.tsv``)::

   setup/func/SS   +0.014655 ns, u_stats.match_one_back_8$_DFF_P_ to u_stats.jitter_decayed_9[31]$_DFF_P_/D
   hold/func/FF    +0.009192 ns, u_context.stat_timestamp[7]$_DFFE_PP_ to u_header_store.g_entry[1].tail[94]$_DFF_P_/SI
   hold/shift/FF   +0.006709 ns, u_ctrl_port.g_stage[3].stage_word[15]$_DFF_P_ to u_ctrl_regs.cmd_wdata[111]$_DFF_P_/D

Own checks of the base, in ``make signoff``: all 11 passed, the scan shift simulation (16 chains of
731 and 732 flops) and its bad case, the reset check on the final netlist, the SLVT share (2,312
of 67,111 cells, 3.45%), utilization (45.9% at the start, 48.2% at the end) and its bad case, the
lead check and its bad case, and the room check and its bad case::

   INFO insertion_delay slow mean 353.4 min 326.4 max 394.6 ps
   INFO insertion_delay fast mean 231.3 min 213.5 max 256.9 ps
   PASS macro_lead u_stats.g_bank[2].u_sram.u_macro slow 20.7 fast 27.7 ps, bar 15 to 45, clock pin 338.8/204.1 ps, 280 registers at 359.5/231.8 ps
   macro lead: 11 macros, 0 missed

Revision
--------

The revision was built by the scripted steps on that base. The first step's new loads on the
net of ``_50757_/Y`` went behind their own buffer, as in the trial of the first run's record::

   eco: eco_step1_load_buffer_0 takes 32 new loads off _14643_, which keeps 38 pins
   eco: cells added 162, removed 0, resized 0, moved 0
   eco: cells added 69, removed 0, resized 0, moved 0
   repair: func after the clock steps
   worst slack max -58.3
   repair: func after slew and setup
   worst slack max 13.2
   repair: hold func, 7 stages on 7 endpoints, 0 left short
   repair: 24 cells added, 0 removed, 3 resized, 143 moved, 221 neighbours, 1041 nets routed again, 255 of them made again
   vt_swap: before
   worst slack max 3.1
   vt_swap: 8 cells swapped, 0 taken back
   vt_swap: after
   worst slack max 15.5

The 143 moved cells are the two steps' own cells, legalized again by the repair. Sign-off's
``frozen`` check found 0 changes to the base's ports, pins, pin order, outline and placement.

Sign-off (``signoff run signoff/mre_engine_eco.toml -j 10 --record``)::

   OPEN  equiv        5 of 6 items passed, 454 s
         error registers: 4 of 11744 registers' next states are undecided: u_key_lookup.bank_addr[1], u_key_lookup.bank_addr[2], u_key_lookup.bank_addr[6], u_key_lookup.bank_addr[9] ...
   PASS  slack        39 of 39 items passed, 126 s
   PASS  frozen       5 of 5 items passed, 136 s
   PASS  power        4 of 4 items passed, 472 s
   PASS  clocks       13 of 13 items passed, 580 s
   PASS  drc          3 of 3 items passed, 1248 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... cell_area_um2=9947.7 wire_length_um=7.1819e+05 power_mw=26.794 period_ns=0.943 setup_slack_ns=0.01546 ...
   SIGNOFF OPEN mre_engine_eco (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record

``equiv`` leaves the same four CRC registers undecided as in every run of the revision since
release 1.0, with signoff 1.6d, so its ``tool:`` row stands; ``make check-register-equiv`` proved
the four (``u_key_lookup.bank_addr[1]`` after 404,506 conflicts) and its bad cases failed, in this
run.

Own checks of the revision: all 12 passed, the step counts (162 and 69 cells) and their bad case,
the copy check and its bad cases (a copied clock gate with a wrong enable, test enable or clock,
and a copy of a gate that does not exist, each refused), the scan shift simulation (chains of 731
to 739 flops), the reset check, the SLVT share (2,343 of 67,366 cells, 3.48%), utilization, the
lead check (all 11 macros within 20.1 to 36.5 ps, mean insertion 353.0 ps at SS), the register
proof and its bad cases and the swap script's bad cases.

Hand-off, ``make check-handoff-sdc`` in plain OpenSTA sessions on the stand-alone SDC files, the
hand-off netlist and SPEF and the kit's Liberty, gave the sign-off run's worst slacks within
1.2 ps (hold in ``shift`` at SS, +17.3 against +18.5 ps on the base), and equal at FF::

   handoff_sdc mre_engine func SS: setup +14.7 ps, hold +22.7 ps
   handoff_sdc mre_engine func FF: setup +204.9 ps, hold +9.2 ps
   handoff_sdc mre_engine shift FF: setup +517.6 ps, hold +6.7 ps
   handoff_sdc mre_engine_eco func SS: setup +15.5 ps, hold +18.9 ps
   handoff_sdc mre_engine_eco func FF: setup +205.8 ps, hold +12.0 ps
   handoff_sdc mre_engine_eco shift FF: setup +518.2 ps, hold +12.0 ps

.. image:: images/release_run_1_1_second_layout.png

The base as routed in this run (``make picture``, ``scripts/layout_picture.py``, on its final
database). Each macro feed now runs up its channel to the gate beside the clock pin.

Against release 1.0
-------------------

===========================================  ================  ================  ==================
Figure (repaired base unless named)          Release 1.0       First run         This run
===========================================  ================  ================  ==================
power, ``power_mw`` (macros at 1.5 mW)       28.19 mW          26.76 mW          26.76 mW
outside the macros (goal 7.569)              8.905 mW          7.473 mW          7.473 mW (-16.1%)
revision: outside the macros (goal 7.599)    8.940 mW          7.507 mW          7.506 mW (-16.0%)
``clock_power_mw``                           5.17 mW           3.70 mW           3.71 mW
leakage of standard cells                    0.137 mW (1.5%)   0.127 mW (1.7%)   0.127 mW (1.7%)
mean ``clk_core`` insertion, SS / FF         457.1 / 275.2 ps  360.1 / 236.7 ps  353.4 / 231.3 ps
macros in the lead bar, base and revision    11, 11 of 11      10, 10 of 11      11, 11 of 11
hold buffers (power-breakdown group)         9,138             8,195             7,802
standard-cell area, sign-off                 10,251 um2        9,952 um2         9,920 um2
setup in ``func`` at SS (bar +0.3)           +0.3 ps           +4.1 ps           +14.7 ps
hold at FF, ``func`` and ``shift``           +7.9, +4.0 ps     +8.6, +8.6 ps     +9.2, +6.7 ps
revision: setup, hold ``func``, ``shift``    +12.5, +8.4,      +3.2, +11.5,      +15.5, +12.0,
(bars +12.0, +8.4, +7.2)                     +7.2 ps           +11.5 ps          +12.0 ps
clock-pin slew at TT, base and revision      48.4, 52.2 ps     50.7, n/m ps      45.1, 57.4 ps
detailed route of the base, 8 threads        2 h 14 min        43 min            44 min
``make signoff`` from an empty build folder  n/m               4 h 04 min        4 h 05 min
===========================================  ================  ================  ==================

Power figures are sign-off's ``power`` check; insertion and leads are ``make check-clock-lead``;
hold buffers and leakage are ``scripts/power_breakdown.py`` on the sign-off run's instance table
(``python3 scripts/power_breakdown.py build/signoff/mre_engine``). The 1.0 column is from the
records named in the first run's record.

What failed or was not checked
------------------------------

- ``equiv`` on the revision leaves the same four CRC registers undecided, so the revision stays
  SIGNOFF OPEN on its ``tool:`` row; the project's own proof stands in.
- The insertion aim of 330 ps at SS is missed: 353.4 ps. The attempts of the tree-design,
  clock-power and hold-repair records brought it from 457.1 ps to 347 to 360 ps routed; the
  remaining depth is five buffers from the pin to the gates and one after them, on a block
  311 by 259 um.
- The revision's clock-pin slew at TT is 57.4 ps against the 60 ps limit (base 45.1 ps), at
  ``u_ctrl_port.command[28]``; it passed, with little margin.
- The shift session of the repair stage takes endpoints outside the functional session's 100 ps
  window at 100 ps, and left one endpoint (``u_ctrl_regs.cmd_wdata[111]``) at 1.5 ps there; sign-off
  read it at +6.7 ps, which holds the bar of +4.0 ps by 2.7 ps.
- ``signoff run signoff/mre_engine.toml --release -j 4``, run after this run in its clone with an
  output folder of its own, passed: ``SIGNOFF PASS mre_engine: 28 passed``, with ``record`` 19 of 19
  items passed against the csv that this run wrote. It was not run on the revision, since a row
  is pending.
- The tree stage of the change was also run alone on a copy of the first run's placement, with a
  global route at 4 threads; nothing else of that trial was run, and its database was not kept.
