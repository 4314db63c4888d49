Release run of the 1.1 flow
===========================

The release procedure of release 1.1 was run once on commit cb303f9: ``make signoff
SIGNOFF_RUN_ARGS=--record`` in a fresh clone, with ``build/`` a link to an empty folder, on 8
threads. It is the first full run of the flow with the scan outputs gated by ``test_mode``
(commit 1545c75), the tree stage of commit dc148c7 and the repair stage of the hold-repair record.
The make log of this record is the run's own output with a time stamp on each line.

It ended with ``make signoff`` failing on two own checks, and one bar of release 1.0 missed:

- the base ``mre_engine``: SIGNOFF PASS, 27 checks passed, every bar of 1.0 held, and
  ``check-clock-lead`` failed on one macro by 2.1 ps;
- the revision ``mre_engine_eco``: SIGNOFF OPEN on its ``equiv`` ``tool:`` row alone, 27 passed;
  setup at SS +3.2 ps against the bar of +12.0 ps, and ``check-clock-lead`` failed on the same
  macro by 1.0 ps.

Release 1.1 is therefore not released from this run. ``runs/signoff.csv`` was written by the run
in its own clone and is not committed: it keeps release 1.0's figures. The figures below are the
run's own; the csv lines it wrote are given at the end.

Wall time by stage
------------------

From the time stamps of the make log (start 21:07:14, end 01:10:51):

========================================================  ===================  ========================================
Stage                                                     Wall time            Notes
========================================================  ===================  ========================================
synthesis                                                 1 min 23 s
floorplan                                                 1 min 16 s
placement                                                 7 min 23 s
tree stage and its ``shift`` hold step                    8 min 09 s
global and detailed routing                               59 min 21 s          detailed router 43 min 0 s, peak 30.6 GB
final report and GDS                                      4 min 58 s
repair stage (sessions, route, final report)              53 min 43 s          router 39 min 40 s, peak 31.4 GB
revision: sources, both steps, repair, swap, final, GDS   1 h 13 min 06 s      router 41 min 1 s, peak 31.7 GB
hand-off views of both revisions                          7 min 56 s
base sign-off run, ``-j 4``, beside the revision's build  44 min 0 s           not on the critical path
revision sign-off run, ``-j 10``, beside the own checks   20 min 46 s
own checks and hand-off SDC checks, to the summary        26 min 22 s
**total**                                                 **4 h 03 min 37 s**
========================================================  ===================  ========================================

The base's detailed routing took 43 minutes from an empty build folder, against 2 h 14 min for
release 1.0; the whole run fits one session with about two hours to spare. The kernel ended no
process during the run (its log has no out-of-memory line after the run's start); a reading
during the revision's route, with the base's sign-off run beside it, showed 10 GB available.

Base
----

The routers ended with 0 violations in each of the three routes. Global routing of the base:
``Total 7528579 1234156 16.39% 0 / 0 / 0`` (no overflow).

Repair stage session lines::

   repair: func after slew and setup
   worst slack max 13.9
   repair: hold func, 168 stages on 167 endpoints, 0 left short
   repair: hold shift, 170 stages on 170 endpoints, 1 left short
   repair: hold shift, u_ctrl_regs.cam_wdata[28]$_DFF_P_/D left at 9.8 ps (setup)
   repair: 406 cells added, 0 removed, 16 resized, 0 moved, 436 neighbours, 1890 nets routed again, 406 of them made again
   [INFO DRT-0267] cpu time = 04:54:42, elapsed time = 00:39:40, memory = 28483.80 (MB), peak = 31373.98 (MB)
   repair: shift after
   worst slack min 8.6

Sign-off (``signoff run signoff/mre_engine.toml -j 4 --record``)::

   PASS  slack        39 of 39 items passed, 579 s
   PASS  clocks       13 of 13 items passed, 1421 s
   PASS  drc          3 of 3 items passed, 2633 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... cell_area_um2=9951.9 wire_length_um=7.1516e+05 power_mw=26.76 period_ns=0.943 setup_slack_ns=0.004086 hold_slack_ns=0.008546 ... power_outside_macros_mw=7.4726
   SIGNOFF PASS mre_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Worst paths from its ``slack`` items::

   setup/func/SS   0.004086 ns, u_stats.stat_rdata[66]$_SDFF_PN0_/QN to u_stats.stat_rdata[254]$_SDFF_PN0_/D
   hold/func/FF    0.008643 ns, u_header_store.g_entry[0].user[37]$_DFF_P_/QN to u_header_store.g_entry[0].user[34]$_DFF_P_/SI
   hold/shift/FF   0.008643 ns, the same path
   hold/shift/SS   0.008546 ns, scan_in[11] to u_egress.hdr_out_tuser[4]$_DFF_P_/SI

Own checks of the base, in ``make signoff``: the scan shift simulation and its bad case, the reset
check on the final netlist (which failed on every earlier routed database, and passes now that
the scan outputs are gated), the SLVT share, utilization and its bad case, the lead check's bad
case, and the room check and its bad case passed. ``check-clock-lead`` failed::

   INFO insertion_delay slow mean 360.1 min 329.5 max 400.2 ps
   INFO insertion_delay fast mean 236.7 min 215.9 max 268.8 ps
   FAIL macro_lead u_stats.g_bank[2].u_sram.u_macro slow 47.1 fast 17.5 ps, bar 15 to 45, clock pin 315.6/216.8 ps, 280 registers at 362.7/234.3 ps
   macro lead: 11 macros, 1 missed

Revision
--------

The revision was built by the scripted steps on that base::

   eco: cells added 161, removed 0, resized 0, moved 0
   eco: cells added 69, removed 0, resized 0, moved 0
   repair: func after the clock steps
   worst slack max -72.5
   repair: func after slew and setup
   worst slack max 9.3
   repair: 28 cells added, 0 removed, 10 resized, 150 moved, 245 neighbours, 1156 nets routed again, 258 of them made again
   vt_swap: before
   worst slack max -20.3
   vt_swap: 17 cells swapped, 0 taken back
   vt_swap: after
   worst slack max 3.2

Sign-off (``signoff run signoff/mre_engine_eco.toml -j 10 --record``)::

   OPEN  equiv        5 of 6 items passed, 423 s
         error registers: 4 of 11744 registers' next states are undecided: u_key_lookup.bank_addr[1], u_key_lookup.bank_addr[2], u_key_lookup.bank_addr[6], u_key ...
   figures: ... cell_area_um2=9979.4 wire_length_um=7.2139e+05 power_mw=26.794 period_ns=0.943 setup_slack_ns=0.003236 hold_slack_ns=0.006741 ... power_outside_macros_mw=7.5066
   SIGNOFF OPEN mre_engine_eco (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record

``equiv`` leaves the same four CRC registers undecided as in every run of the revision since
release 1.0, so its ``tool:`` row stands; ``make check-register-equiv`` proved them and its bad
cases failed, in this run. ``frozen`` passed, 5 of 5.

Own checks of the revision: the step counts and their bad case, the copy check and its bad case,
the scan shift simulation, the reset check, the SLVT share, utilization, the register proof and
its bad cases and the swap script's bad cases passed. ``check-clock-lead`` failed::

   INFO insertion_delay slow mean 357.5 min 326.8 max 397.7 ps
   FAIL macro_lead u_stats.g_bank[2].u_sram.u_macro slow 42.5 fast 14.0 ps, bar 15 to 45, clock pin 318.0/218.5 ps, 280 registers at 360.4/232.5 ps

The hand-off views of both revisions were written, and ``check-handoff-sdc`` and its bad case
passed.

.. image:: images/release_run_1_1_layout.png

The base as routed in this run (``scripts/layout_picture.py`` on its final database).

Diagnosis of the two misses
---------------------------

Setup of the revision. The worst path is a path of the base, the statistics read-out's bypass
from ``u_stats.match_one_back_8`` to ``u_stats.stat_rdata[254]``, whose cells the revision keeps.
It was read four ways with the functional constraints at SS in plain sessions:

- on the routed base, +11.5 ps, with four LVT cells on the path; the net of ``_50757_/Y``
  (``INVx8``) has 37 pins, 50.2 fF, and gives 14.4 ps of wire delay to ``place12042/A``;
- in the revision's functional session view (its database and the merged extraction, whose
  changed nets are placement estimates), +9.9 ps, with the same four LVT cells;
- on the routed and swapped revision, +3.2 ps, with every cell on the path SLVT, so the swap step
  has nothing left to swap (before the swaps the revision's worst setup was -20.3 ps);
- on the routed revision, the net of ``_50757_/Y`` has 69 pins and 77.9 fF: the statistics
  change hangs 32 new loads on it. Its wire to ``place12042/A`` gives 33.0 ps (slew 154.8 ps),
  against 5.0 ps (slew 109.3 ps) in the session, which estimated the changed net by placement
  (``estimate_parasitics -placement``). The net's routed length is 146.3 um in the base and
  181.0 um in the revision, over a box of 54.6 by 40.5 um (an ``odb`` reading of both final
  databases).

The launch register's clock arrives at 379.3 ps and the capture register's at 329.1 ps, so the
path also carries 50 ps of clock skew from the base's tree. The base's own repair met the same
kind of drift on a smaller scale: +13.9 ps in its session, +4.1 ps at sign-off (on another path
to the same register). The change that follows from this is to keep a base net's wire for its
base loads when a step hangs many new loads on it, by putting the new loads behind a buffer of
their own, and to estimate the repair's changed nets from their global route rather than their
placement.

Lead of statistics bank 2. The repair stage's clock session put one stage ahead of its clock gate
and sized it for the best margin it could find::

   repair: u_stats.g_bank[2].u_sram.u_macro leads by 62.4 ps slow, 27.4 ps fast
   repair: u_stats.g_bank[2].u_sram.u_macro leads by 45.6 ps slow, 18.1 ps fast after 1 stages
   repair: u_stats.g_bank[2].u_sram.u_macro leads by 42.3 ps slow, 14.6 ps fast with clock_delay_1481 as BUFx4_ASAP7_75t_SL
   repair: u_stats.g_bank[2].u_sram.u_macro leads by 44.7 ps slow, 15.4 ps fast with clock_delay_1480 as BUFx6f_ASAP7_75t_L

The lead at SS and at FF differ by 29.3 ps, and the bar is 30 ps wide, so the best choice keeps
0.3 and 0.4 ps from its edges. The route moved it by about 2 ps: +2.4 ps at SS on the base, and
-2.2 and -1.4 ps on the revision. The difference comes from the bank's clock gate, placed about
41 um from the macro's clock pin (design review, C3): that wire's delay is the same at both
corners, while the registers' branches are mostly cells, whose delay at SS is about 1.5 times
that at FF. Bank 2 was in the bar in the hold-repair trial (an earlier tree stage) and in
release 1.0. The cause is known; no change that shortens that wire has been tried.

Trial: the new loads of a step behind a buffer
----------------------------------------------

``flow/scripts/eco_place.tcl`` now puts the new loads of a step behind a buffer of their own
(``BUFx4f``, placed with the step's new cells) when a step hangs 16 or more of them on one net of
the base, so that the base net keeps its wire for its base loads. Only the statistics change's
32 loads on ``_14643_`` (the net of ``_50757_/Y``) reach that count; the control-port change's
largest is 11. The trial ran ``make eco-route`` with that change on a copy of this run's build
folder, so the base and its databases are this run's, and both steps were placed again::

   eco: eco_step1_load_buffer_0 takes 32 new loads off _14643_, which keeps 38 pins
   PASS eco_counts step1: added 162, removed 0, resized 0, moved 0, 162 of at most 200 changed
   eco_diff: build/flow/results/asap7/mre_engine/eco/6_eco_step1.odb proved equivalent to build/eco_flow/step1/results/asap7/mre_engine/base/1_2_yosys.v at 26939 register, clock gate and macro inputs and output ports
   PASS eco_counts step2: added 69, removed 0, resized 0, moved 0, 69 of at most 200 changed
   repair: func after the clock steps
   worst slack max -53.7
   repair: func after slew and setup
   worst slack max 9.3
   vt_swap: before
   worst slack max 7.7
   vt_swap: 2 cells swapped, 0 taken back
   vt_swap: after
   worst slack max 14.4

Before the swaps the routed revision now reads +7.7 ps against -20.3 ps in the release run, and
+14.4 ps after them. In a plain session at SS, the bypass path reads +15.7 ps and the worst path
is ``u_header_store.g_entry[0].g_half[9].value[5]`` at +14.4 ps, a base path; ``_14643_`` has
148.5 um of wire (146.3 um in the base).

Sign-off's own run on the trial's revision (``signoff run signoff/mre_engine_eco.toml -j 10`` in
the trial's checkout, no ``--record``)::

   OPEN  equiv        5 of 6 items passed, 552 s
   FAIL  record       13 of 18 items passed, 0 s
           fail power_mw: 26.797, recorded as 28.227 (within 0.565)
   figures: ... cell_area_um2=9979.5 wire_length_um=7.2139e+05 power_mw=26.797 period_ns=0.943 setup_slack_ns=0.014434 hold_slack_ns=0.008198 ... power_outside_macros_mw=7.5092
   SIGNOFF FAIL mre_engine_eco (not signed off): 27 passed; failed: record; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults

Setup in ``func`` at SS is +14.4 ps (bar +12.0), hold at FF +11.6 ps in ``func`` and +11.4 ps in
``shift`` (bars +8.4 and +7.2), and 7.509 mW lies outside the macros (goal 7.599). ``equiv``
leaves the same four CRC registers undecided (its ``tool:`` row). ``record`` fails because the
committed ``runs/signoff.csv`` holds release 1.0's figures; this is not a release run.

Own checks of the trial's revision, run one by one with ``make`` in the trial's checkout: the
step counts, the copy check (``PASS eco_copy: added 69 ... proved equivalent at 26961 points``),
the SLVT share (3.48%), the scan shift simulation on the final netlist and the reset check
passed; ``check-clock-lead`` failed on statistics bank 2 (45.7 ps at SS and 16.6 ps at FF), as in
the release run. The bad cases of the revision's checks, the register proof and the hand-off
were not run on the trial.

Against release 1.0
-------------------

==========================================  ================  =================
Figure                                      Release 1.0       This run
==========================================  ================  =================
base: SIGNOFF                               PASS, 28 passed   PASS, 27 passed
base: setup in ``func`` at SS (bar +0.3)    +0.3 ps           +4.1 ps
base: hold in ``func`` at FF (bar +7.9)     +7.9 ps           +8.6 ps
base: hold in ``shift`` at FF (bar +4.0)    +4.0 ps           +8.6 ps
base: ``power_mw``                          28.19 mW          26.76 mW
base: outside the macros (goal 7.569)       8.905 mW          7.473 mW (-16.1%)
base: ``clock_power_mw``                    5.17 mW           3.70 mW
base: standard-cell leakage                 0.137 mW          0.127 mW
base: mean ``clk_core`` insertion SS / FF   457.1 / 275.2 ps  360.1 / 236.7 ps
base: macros in the lead bar                11 of 11          10 of 11
base: hold buffers                          9,138             8,195
base: cell area (sign-off)                  10,251 um2        9,952 um2
base: port-register skew, SS, ``clk_core``  37.3 ps           34.1 ps
base: clock-pin slew at TT                  48.4 ps           50.7 ps
revision: SIGNOFF                           OPEN, ``equiv``   OPEN, ``equiv``
revision: setup at SS (bar +12.0)           +12.5 ps          **+3.2 ps**
revision: hold ``func`` / ``shift`` at FF   +8.4 / +7.2 ps    +11.5 / +11.5 ps
revision: outside the macros (goal 7.599)   8.940 mW          7.507 mW (-16.0%)
==========================================  ================  =================

The 1.0 column is from release 1.0's run and the rebuild of the power record, as in the README.
Insertion and leads are ``make check-clock-lead``'s script, hold buffers the power-breakdown
script's group (``scripts/power_breakdown.py`` on this run's ``power`` output), the rest
sign-off's own figures. The power breakdown of the base, from the same script::

   clock gates                                  418       0.256      0.0019     0.258   3.5%
   clock delay chains                          1492       0.549      0.0034     0.552   7.4%
   clock tree buffers                           776       2.829      0.0047     2.834  37.9%
   registers and latches                      11722       2.262      0.0338     2.296  30.7%
   hold buffers                                8195       0.057      0.0034     0.060   0.8%
   combinational logic and repair buffers     44883       1.387      0.0799     1.467  19.6%
   outside the macros                                                           7.473
   leakage of standard cells 0.1270 mW, 1.70% of the power outside the macros

The csv lines that the run wrote for the base, against the committed ones (release 1.0)::

   -mre_engine,cell_area_um2,10251.2         +mre_engine,cell_area_um2,9951.86
   -mre_engine,hold_slack_ns,0.003972        +mre_engine,hold_slack_ns,0.008546
   -mre_engine,power_mw,28.1927              +mre_engine,power_mw,26.7598
   -mre_engine,setup_slack_ns,0.000324       +mre_engine,setup_slack_ns,0.004086
                                             +mre_engine,power_outside_macros_mw,7.47255

What failed or was not checked
------------------------------

- The revision's setup bar: +3.2 ps against +12.0 ps, cause above.
- ``check-clock-lead`` on both revisions: statistics bank 2, 47.1 ps at SS on the base and 14.0 ps
  at FF on the revision, against the 15 to 45 ps bar.
- The insertion aim: 360.1 ps at SS against 330 ps, 13 ps over the hold-repair trial's 347.0 ps.
  The tree stage of this run is that of commit dc148c7; its own print gave a balancing target of
  353.7 ps at SS, and the repair stage's clock session then added stages ahead of macro gates and
  split 29 clock leaf nets.
- ``make signoff`` does not compare the margins with release 1.0's bars; they were read from the
  runs' reports for this record.
- The revision's setup miss is met in the trial above (+14.4 ps), which is not a release run: its
  base is this run's, and the revision's bad cases, register proof and hand-off were not run on
  it. The lead of statistics bank 2 has no fix yet.
