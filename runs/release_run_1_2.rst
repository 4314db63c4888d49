Release run of 1.2
==================

The release procedure was run on commit e398720: ``make signoff SIGNOFF_RUN_ARGS=--record`` in a
fresh clone, with ``build/`` a link to an empty folder, on 8 threads. Against release 1.1 (commit
5b634f9, record ``release_run_1_1_second``) the commit changes the RTL in one place, the control
port's instance in ``mre_engine``, which now takes the top's ``CAM_DEPTH``. Without it the port
kept its own default of 4, so the configuration register at ``0x0004`` read 4 at every built depth
while the CAM and the core registers had the top's depth. The other changes are comments in two
flow scripts and in both sign-off configurations, the testbench, which now compares that register
with the built depth, the revision's testbench patches, and documents.

At depth 4 the change gives the same logic. The synthesized netlist of this run
(``1_2_yosys.v``), and the ``1_synth.odb`` made from it, are the same byte for byte as those of a
synthesis of 5b634f9 made beside it in the same session. Every stage after it repeats at a fixed
thread count, and every design figure that this record compares with release 1.1 came out the same.

It ended with ``make signoff`` passing (exit 0) and every own check passed:

- the base ``mre_engine``: SIGNOFF PASS, 27 checks passed, all 11 own checks passed;
- the revision ``mre_engine_eco``: SIGNOFF OPEN on its ``equiv`` ``tool:`` row alone, 27 passed,
  all 12 own checks passed;
- the hand-off views of both revisions, and ``check-handoff-sdc`` and its bad case passed.

``runs/signoff.csv`` written by this run is the same file as release 1.1's. This run is release 1.2.

Wall time
---------

The run started at 15:53:48 and ended at 21:42:48, 5 h 49 min 00 s in all. This time the make log carries no
time stamps, so the stage times below are the tools' own elapsed lines. For its first 20 minutes a
CI run of the same commit shared the machine. The detailed routes did the same work with about 30%
more CPU time than in the release run of 1.1 (6 h 40 min against 5 h 05 min in the repair stage's
route), so this machine is slower, and the total is longer than 1.1's 4 h 04 min 36 s.

========================================================  ===================  ===================
Stage                                                     This run             Release 1.1
========================================================  ===================  ===================
global route of the base                                  14 min 19 s          n/m
detailed route of the base, 8 threads                     55 min 09 s          44 min 15 s
repair stage's detailed route of the base                 55 min 18 s          41 min 06 s
revision's detailed route                                 1 h 02 min 55 s      42 min 26 s
base sign-off run's ``drc`` item, ``-j 4``                 4,017 s              2,702 s
========================================================  ===================  ===================

Base
----

Global routing gave ``Total 7528570 1230205 16.34% 0 / 0 / 0``, no overflow, as in 1.1. The repair
stage made the same changes::

   repair: hold func, 76 stages on 75 endpoints, 0 left short
   repair: hold shift, 139 stages on 139 endpoints, 1 left short
   repair: hold shift, u_ctrl_regs.cmd_wdata[111]$_DFF_P_/D left at 1.5 ps (setup)
   repair: 278 cells added, 0 removed, 3 resized, 0 moved, 282 neighbours, 1285 nets routed again, 278 of them made again

Sign-off (``signoff run signoff/mre_engine.toml -j 4 --record``)::

   PASS  slack        39 of 39 items passed, 579 s
   PASS  power        4 of 4 items passed, 1144 s
   PASS  clocks       13 of 13 items passed, 1445 s
   PASS  drc          3 of 3 items passed, 4017 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_mpps=530.2 bench_latency_cycles=13 bench_command_ack_cycles=10 synth_cells=55064 die_area_um2=80622 core_area_um2=78177 cell_area_um2=9920 wire_length_um=7.1167e+05 power_mw=26.761 period_ns=0.943 setup_slack_ns=0.014655 hold_slack_ns=0.006709 ... power_outside_macros_mw=7.4734
   SIGNOFF PASS mre_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Worst paths, from the sign-off run's timing tables (``timing/MODE/CORNER/sta.tsv``)::

   func/SS setup  +14.7 ps  u_stats.match_one_back_8$_DFF_P_ to u_stats.jitter_decayed_9[31]$_DFF_P_/D
   func/SS hold   +22.7 ps  ctrl_wdata[19] to u_ctrl_port.wdata[19]$_DFF_P_/D
   func/FF hold    +9.2 ps  u_context.stat_timestamp[7]$_DFFE_PP_ to u_header_store.g_entry[1].tail[94]$_DFF_P_/SI
   shift/SS setup +149.6 ps rst_core_n to u_ctrl_port.g_stage[7].stage_word[2]$_DFF_P_/D
   shift/FF hold   +6.7 ps  u_ctrl_port.g_stage[3].stage_word[15]$_DFF_P_ to u_ctrl_regs.cmd_wdata[111]$_DFF_P_/D

Own checks of the base, at the end of ``make signoff``: all 11 passed (scan shift and its bad
case, reset check on the final netlist, SLVT share 2,312 of 67,111 cells, utilization and its bad
case, lead check and its bad case, room for the revision and its bad case)::

   INFO insertion_delay slow mean 353.4 min 326.4 max 394.6 ps
   INFO insertion_delay fast mean 231.3 min 213.5 max 256.9 ps
   macro lead: 11 macros, 0 missed

Revision
--------

The revision's steps and repair gave the counts of release 1.1::

   eco: cells added 162, removed 0, resized 0, moved 0
   eco: cells added 69, removed 0, resized 0, moved 0
   repair: 24 cells added, 0 removed, 3 resized, 143 moved, 221 neighbours, 1041 nets routed again, 255 of them made again
   vt_swap: 8 cells swapped, 0 taken back
   worst slack max 15.5

Sign-off (``signoff run signoff/mre_engine_eco.toml --record``)::

   OPEN  equiv        5 of 6 items passed, 621 s
         error registers: 4 of 11744 registers' next states are undecided: u_key_lookup.bank_addr[1], u_key_lookup.bank_addr[2], u_key_lookup.bank_addr[6], u_key_lookup.bank_addr[9] ...
   PASS  drc          3 of 3 items passed, 1813 s
   figures: ... synth_cells=55504 ... cell_area_um2=9947.7 wire_length_um=7.1819e+05 power_mw=26.794 period_ns=0.943 setup_slack_ns=0.01546 hold_slack_ns=0.011963 ... power_outside_macros_mw=7.5065
   SIGNOFF OPEN mre_engine_eco (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record

Worst slacks from its timing tables: setup at SS +15.5 ps, hold +19.2, +18.7 and +12.0 ps in
``func`` at SS, TT and FF, and +13.6, +20.7 and +12.0 ps in ``shift``. Own checks: all 12 passed,
among them the step counts, the copy check, the scan shift simulation, the SLVT share (2,343 of
67,366 cells), the lead check (mean insertion 353.0 ps at SS) and ``make check-register-equiv``
with its bad cases. Hand-off SDC check, as in 1.1::

   handoff_sdc mre_engine shift FF: setup +517.6 ps, hold +6.7 ps
   handoff_sdc mre_engine_eco func SS: setup +15.5 ps, hold +18.9 ps
   handoff_sdc mre_engine_eco func FF: setup +205.8 ps, hold +12.0 ps

.. image:: images/release_run_1_2_layout.png

The base as routed in this run (``make picture`` on its final database). The picture is the same,
pixel for pixel, as that of release 1.1.

Against release 1.1
-------------------

=====================================  ================  ================
Figure                                 Release 1.1       This run
=====================================  ================  ================
``runs/signoff.csv`` (both revisions)  \                 the same file
base setup at SS, hold at FF           +14.7, +9.2,      +14.7, +9.2,
(``func``, ``shift``)                  +6.7 ps           +6.7 ps
revision setup at SS, hold at FF       +15.5, +12.0,     +15.5, +12.0,
(``func``, ``shift``)                  +12.0 ps          +12.0 ps
power outside the SRAMs                7.473, 7.506 mW   7.473, 7.506 mW
mean insertion at SS / FF, base        353.4 / 231.3 ps  353.4 / 231.3 ps
revision cells by step                 162, 69           162, 69
``equiv`` undecided registers          4, in 454 s       4, in 621 s
``make signoff``, 8 threads            4 h 05 min        5 h 49 min
=====================================  ================  ================

What failed or was not checked
------------------------------

- ``equiv`` on the revision leaves the same four CRC registers undecided, so its ``tool:`` row stands,
  and the project's own proof stands in.
- The insertion aim of 330 ps at SS is missed, at 353.4 ps, as in release 1.1.
- The revision's clock-pin slew at TT is 57.4 ps against the 60 ps limit.
- The base's ``shift`` hold at FF is +6.7 ps against the bar of +4.0 ps, at
  ``u_ctrl_regs.cmd_wdata[111]``, which the repair stage's shift session takes at 100 ps of setup.
- The CAM depth check runs the bench at depths 8 and 16 on the bench's own traffic, which looks up
  relay entries 0 and 1 only, because the test cases are written for depth 4. No header looks up an
  entry from 4 up at any depth. The layout was built at depth 4 only.
- No database of release 1.1 was kept on this machine, so the layouts were not compared as files.
  The comparison rests on the synthesized netlist, the repair stage's log lines, the sign-off
  figures and the picture.
- ``signoff run --release`` was not run on this run's databases.
