Repair on the routed database
=============================

Two attempts to fix the last misses of the second full pass by a scripted repair on its routed
database (RTL e594ea5, flow of 8995111), with only the changed nets routed again. Neither gave a
routed database: the repair itself worked, and the incremental detailed route blew up in its first
iteration. The cause was then found on a small design (below). The stage is ``make repair``
(``flow/scripts/route_repair.tcl``).

First attempt: every net routed again
-------------------------------------

The first attempt (in the previous record) repaired hold in ``shift`` mode, destroyed the wires of
the 1,892 nets that the repair had touched and ran ``global_route -start_incremental`` and
``-end_incremental`` around the change, then ``detailed_route``, all in one fresh session. Its
first iteration reached 984,992 violations at 30% and was stopped.

The cause was found this time with a test of one inserted buffer on the second pass's final
database. Started in a fresh session, the incremental global route routes every net and leaves a
guide on each, and track assignment then took every net::

   nets with guides 65713
   [INFO DRT-0184] Done with 282599 vertical wires in 11 frboxes and 210971 horizontal wires

That is the full route's count (282,596), so the router laid new wires for every net over its
own old ones. With the guides of every unchanged net cleared after ``-end_incremental``, the same
test assigned only the two changed nets::

   nets with guides 2
   [INFO DRT-0184] Done with 9 vertical wires in 11 frboxes and 7 horizontal wires in 10 frboxes.

The stage now clears those guides. The first iteration still visits every worker, with the full
route's memory (27 to 33 GB on 8 threads) and about its time (20 minutes).

Second attempt: the repair
--------------------------

Each mode is repaired in a session of its own, because OpenSTA cannot replace port delays that
have a reference pin and crashed (ORD-2018, then signal 11) when the ``shift`` constraints were
read over the functional ones. The layout is extracted with the flow's rules, and the functional
figures before the repair equal sign-off's (-12.2 ps setup, TNS -24.1 ps, -8.5 ps hold).

The functional session splits 7 clock nets whose register pins reach more than 55 ps of slew at
the slow corner (about 60 at the typical one), each with a ``BUFx12`` at the centroid of its far
loads, adds one ``BUFx2`` stage ahead of 8 macro clock gates, repairs slew with a 20% margin
(82 buffers in 69 nets, the fan-out of the ingress beat register), setup (7 resized, 1 cloned,
2 pin swaps) and hold with a 5 ps margin (111 buffers). The ``shift`` session repairs hold with
``scan_en`` free (127 buffers). In all 336 cells were added and 7 resized, no cell moved, and
665 nets were to be routed again.

==========================================  ===============  ===============================
Figure (slow corner unless named)           Before           After the repair, not routed
==========================================  ===============  ===============================
setup ``func``                              -12.2 ps         +5.5 ps (repair's estimate)
hold ``func``                               -8.5 ps          +5.0 ps (repair's estimate)
hold ``shift``, ``scan_en`` free            n/m              +5.0 ps (repair's estimate)
signal slew over 320 ps                     69 nets          0 (repair's estimate)
context bank 2 macro lead, slow / fast      61.0 / 31.2 ps   43.9 / 21.8 ps
statistics bank 2 macro lead, slow / fast   47.7 / 25.2 ps   30.4 / 15.6 ps
==========================================  ===============  ===============================

New nets carry no parasitics until they are routed (EST-0027), so the figures after the repair
are the repair's own estimates and were not confirmed by extraction.

Second attempt: the incremental route
-------------------------------------

Track assignment took only the changed nets (3,698 vertical and 2,832 horizontal wires), but the
first iteration of detailed routing jumped from 0 to 1,010,993 violations between 20% and 30% of
its workers, as in the first attempt, with markers on a few new nets of the slew repair::

   Completing 20% with 0 violations.
   Warning: marker bloat 4x width but could not find two grids to add marker cost
     marker -- src: net14490
       bbox = ( 264.456, 91.728 ) - ( 264.474, 91.764 ) on Layer M2
   Completing 30% with 1010993 violations.

It was stopped after 9 minutes at 33 GB.

Cause: extraction in the repair session
---------------------------------------

The failure was reproduced on the flow's ``gcd`` example (ASAP7, 4 threads) with the same steps
on a smaller scale: four ``BUFx2`` on signal nets and one clock leaf split by a ``BUFx12``,
fillers removed, old cells locked around ``detailed_placement``, incremental global route, the
wires of the 10 changed nets destroyed, ``detailed_route`` and fill. Each candidate cause was
switched on and off alone.

==============================================  ==========================================  =======
Variant                                          Violations by iteration                     Route
==============================================  ==========================================  =======
stock full route of ``gcd``                      63, 9, 8, 0                                 81 s
repair as scripted, ``extract_parasitics``       5,251 in iteration 0, then DRT-0206          41 s
no edit at all, ``extract_parasitics`` only      5,699 in iteration 0, then DRT-0206          27 s
extraction in the first session only             5,251, DRT-0206                              32 s
no extraction, guides of unchanged nets cleared  25, 5, 4, ... 67 after 64 iterations         20 min
no extraction, every guide kept                  34, 5, 4, 0                                 59 s
no extraction, tree root net split instead       13, 5, 0                                    53 s
no edit, no extraction                           4, 4, 4, 0                                  54 s
==============================================  ==========================================  =======

Every run with ``extract_parasitics`` in the session (or carried in by ``write_db`` from the
session before) ended with the connectivity error, whatever the edit::

   [ERROR DRT-0206] checkConnectivity error
   Error: net98 17 pin not visited #guides = 96

A DEF written before and after ``extract_parasitics`` shows why. OpenRCX re-encodes the wire of
every net as one ordered path and drops every ``RECT`` patch shape that the router had added (507
on ``gcd``), so the router then reads unchanged nets as broken. Clearing the guides of unchanged
nets, the fix of the first attempt, was a second fault: a net without guides cannot be mended
where a rerouted net crowds it, and the tree's root net kept spacing violations that never
cleared. The OpenRCX behaviour was read from the DEF, not from the tool's source.

The stage now reads the final report's own SPEF of the same database (``6_final.spef``, written
from the database that the stage copies) instead of extracting, keeps every guide, writes its
database before it extracts the result for its report, and starts from a new functional
session, since the old ``6_2_repair_func.odb`` carries the rewritten wires. Keeping every guide
makes the router take every net again in its first iteration, which on this block costs about
the full route's first iteration in time and memory.

Third attempt: the third pass
-----------------------------

The stage ran on the third pass's routed database (commit 67d0380 of the stage). Before the
repair, its own figures equalled sign-off's: setup -4.0 ps in ``func`` at the slow corner, hold
+0.6 ps in ``shift`` before repair.

Two new causes were read first. The clock-pin slew miss of the third pass (135.8 ps at TT on
``u_ctrl_regs.cmd_wdata[88]/CLK``, 22 pins over 60 ps) comes from registers that the tree hung
directly on trunk nets: ``cmd_wdata[88]`` sat 70 um from ``clkbuf_2_2_0_u_ctrl_regs.copy_clk``,
which also drives nine leaf buffers, and ``access_addr[7]`` (123.8 ps) on the same branch. A
timing run at TT on sign-off's parasitics listed the 22 pins, among them 13 registers of
``u_stats.timestamp_7`` on one level-3 net (61.8 to 68.0 ps) and 9 control-port registers at 60.2
to 60.6 ps. The stage now gives the registers on a trunk net a ``BUFx12`` of their own at their
centroid. The two context banks that led by 14.9 and 15.0 ps at the fast corner cannot take a
stage out, which would add 17 ps at the slow corner. Each of their three ``BUFx2`` delay stages was
measured in five other masters, and the leads do not follow drive strength:

==================================  ==============  ==============
Master of the stage nearest the     Lead, slow      Lead, fast
gate, context bank 2
==================================  ==============  ==============
``BUFx2_ASAP7_75t_L`` (as built)    29.8 ps         15.2 ps
``BUFx3_ASAP7_75t_L``               35.8 ps         18.1 ps
``BUFx4_ASAP7_75t_L``               30.3 ps         14.5 ps
``BUFx6f_ASAP7_75t_L``              40.5 ps         20.4 ps
``BUFx2_ASAP7_75t_SL``              35.1 ps         16.9 ps
``BUFx4_ASAP7_75t_SL``              35.3 ps         16.1 ps
==================================  ==============  ==============

So the stage measures each candidate and keeps the one that brings both leads nearest 30 ps. In
the run, the four context banks went to about 40.5 / 20.2 ps and statistics bank 0 to 43.0 /
25.9 ps by one added stage.

The functional session split 8 clock nets (2 of them trunks), repaired slew (29 buffers in 28
nets), setup (2 swaps to faster threshold voltage, 1 pin swap) and hold (5 buffers) at 8 ps
margins. The ``shift`` session added 66 hold buffers. In all 109 cells were added and 8 resized,
and 233 nets were to be routed again.

Track assignment again took every net (297,574 vertical wires, the full route's count). Detailed
routing did not converge and then stopped::

   iteration 0: 2,343 violations (M1 spacing 537, M2 spacing 1,068, 110 M2 shorts)
   iteration 1: 1,646 violations (M1 spacing 537, M2 spacing 1,055)
   iteration 2: 1,636 violations at 90%
   [ERROR DRT-1231] Pin u_egress.hdr_out_tuser\[35\]$_DFF_P_/SI does not have access point

The run took 2 h 10 min of routing at 33 GB and left no database. M1 carries no routing on this
block, so the 537 M1 spacing violations that did not change from one iteration to the next lie
between pin shapes and the vias that reach them. The stopping pin belongs to a net that the
repair did not change, beside a new hold buffer on the scan path. The reading is that new cells
placed against old ones take away the old cells' pin access, which the router cannot mend
without taking those old nets again. No DRC report was written (it was set to every fifth
iteration), so the locations of the violations were not read, and this reading is not
confirmed.

The stage now keeps one site clear on each side of every new or resized cell, routes again every
net of the old cells that stand within 0.25 um of a changed cell in its row, and writes the DRC
report after every iteration.

Fourth attempt: padding and neighbours
--------------------------------------

With one clear site beside each of the 117 new or resized cells and the nets of their 132 old
neighbours routed again (590 nets in all), the first iteration ended worse, at 4,014 violations,
and the second at 1,735 (M1 spacing 535, M2 spacing 1,049). The DRC report of the second iteration
was read this time and names the cause. Of the 1,735 markers, 1,363 are M1 and M2 spacing between
a clock-tree net and ``VDD`` or ``VSS``, and 201 more are spacing between tree nets and cells,
on 565 tree nets that carry the tree builder's double-spacing rules (``CTS_NDR_*``)::

   violation type: Metal Spacing
     srcs: net:clknet_0_u_rewriter.g_stage_gate\[2\].u_gate.gclk net:VSS
     bbox = (23.5620, 71.2530) - (23.5980, 71.2710) on Layer M1

That marker sits on the input pin of ``clkbuf_2_0__f_u_rewriter.g_stage_gate[2].u_gate.gclk`` at
the row's top rail. None of these nets was changed by the repair. Since track assignment takes
every net again, the router lays new access to every tree pin under double spacing, which a pin
beside the rail cannot meet, and it never clears. The padding did not help, and the reading of
the third attempt (new cells taking away old cells' pin access) does not explain most markers.
The run was stopped after two iterations (2 h 8 min).

The stage now takes the double-spacing rules off every net before detailed routing. The old wires
met them and so meet the plain rules too, and sign-off's deck has no such rule. The padding and
the neighbour nets stay, since they cost little.

Fifth attempt: without the double-spacing rules
-----------------------------------------------

The same repair (109 cells added, 8 resized, 132 neighbours, 590 nets to route), with the rules
taken off 565 tree nets. The first iteration took 20 minutes instead of 50, and M1 and M2 spacing
fell from 538 and 1,095 markers to 3 and 42:

==========================  ================  ================
After the first iteration   Fourth attempt    Fifth attempt
==========================  ================  ================
violations                  4,014             2,364
M1 spacing                  538               3
M2 spacing                  1,095             42
M2 and M3 shorts            365 and 371       358 and 372
time                        50 min            20 min
==========================  ================  ================

The shorts and end-of-line markers left are the kind that a full route clears in its next
iterations.

The route then converged: 2,364, 113, 77, 5, 5 and 0 violations after six iterations, 42
minutes of detailed routing at 32 GB, and the stage wrote its database, final report and GDS
(``make repair``, rc 0). ``signoff run`` on that database (started with ``--record``; its
``runs/signoff.csv`` was not kept, see below) and the project's clock-lead check gave:

==========================================  ==========================  ==========================
Item                                        Third pass                  Fifth repair attempt
==========================================  ==========================  ==========================
router violations                           0                           0
setup ``func`` SS                           -4.0 ps, 1 endpoint         -0.01 ps, 1 endpoint (same
                                                                        path)
hold ``func`` FF                            met                         -13.0 ps, 1 endpoint
hold ``shift`` FF                           -4.0 ps, 17 endpoints       -13.2 ps, 2 endpoints
signal slew (limit 320 ps)                  1 pin at 320.9 ps           met
macro clock lead (own check)                3 of 11 missed              1 of 11 missed (address
                                                                        table, 45.1 ps slow)
nets without parasitics                     0                           20
LVS opens                                   0                           20
==========================================  ==========================  ==========================

The new hold miss runs from ``u_egress.hdr_out_tdata[53]`` into the scan input of
``u_ctrl_regs.access_addr[7]``, one of the two registers that the trunk split moved onto a new
leaf buffer. The functional session repaired hold right after the split, when the new clock net
had no parasitics, so the later clock was not seen. The address table's lead rose from 36.3 to
45.1 ps at the slow corner, from the same kind of shift on its feeding registers.

The 20 open nets are nets of the functional session's slew repair (``wire23992/Y`` does not reach
``place13652/A``, and 19 more). The incremental global route takes only nets that change after it
starts, and these were made in the session before, so they got no guide and the router left them
unrouted. The stage now touches every net that it routes again (one pin taken off and put back)
after the incremental global route starts. That fix has not been run. The database has opens, so
it is not used for sign-off, and the base stays on the third pass. The remaining checks of that
sign-off run were not waited for.

The rest of that sign-off run (SIGNOFF FAIL, 22 checks passed) also read the clock-pin slew at TT
within its 60 ps limit, so the trunk split cured the third pass's 22 pins, and DRC, IR drop,
gatesim, rtl and equiv passed. It failed routing, LVS and parasitics on the 20 open nets,
slack as above, and clocks and electrical only because their pending rows had nothing left under
them on this database.

Sixth attempt: the functional session had repaired hold with the split clock nets at zero wire
load. The stage was changed to estimate every net from placement and read the SPEF again over the
old nets before each repair, which on gcd gave the new net its estimate and the old nets their
SPEF. On the block, the next ``insert_buffer`` (the first macro delay stage) stopped with::

   [ERROR EST-0104] inconsistent parasitics state

That change was reverted. The touch of rerouted nets, which should route the 20 nets, has not
been run.

Seventh attempt: parasitics of new nets, and nets the route did not know
-------------------------------------------------------------------------

Two faults of the fifth attempt were fixed before the seventh.

The hold miss came from nets that the extraction did not know. The clock steps now run in a
session of their own (``clocks``) that writes its database, then estimates the parasitics of every
net that it made or changed from placement (clock wire on M5), and ``merge_spef.py`` puts those
estimates in place of the extraction's for those nets alone, one file for each corner. The
functional and shift sessions read the merged files. On the revision the same session estimates
the nets of both functional steps, which the base's extraction has not or has with old pins (452
nets: 222 replaced, 230 added).

The touch of the fifth attempt (a pin taken off and put back after the incremental global route
starts) did not route the nets. The revision's first route with it, on the third pass, left 153
nets open (138 of its 230 own nets, the rest from its functional repair), which sign-off's
``parasitics`` check listed (``153 of 71436 loaded nets have no or partial parasitics``). A test
on that database showed the cause: ``write_guides`` after ``global_route -end_incremental`` held no
guide for a net made in an earlier session, whether a pin was moved or the cell was moved, and
held one once the net had been made again after the route started. The incremental route knows
only nets with guides from the full route and nets made while it runs. The stage now makes each
net to be routed that has no guide again under its own name, and after the global route it stops
before detailed routing if any net with two or more pins has no guide. That guard was run on the
revision's repaired database without the renewal and stopped with ``268 nets have no global
route, first eco_step1_net_1 ...``; with the renewal it passed.

The seventh attempt, ``make repair`` on the rebuilt third pass with both fixes (8 threads), gave:

::

   repair: 8 clock nets split
   repair: 18 nets made or changed by the clock steps
   merge_spef: 18 nets estimated, 9 of them replaced in the extraction, 9 added
   repair: 107 cells added, 0 removed, 8 resized, 0 moved, 129 neighbours, 575 nets routed again, 107 of them made again
   repair: every net has a global route
   [INFO DRT-0199]   Number of violations = 2651.   (first iteration)
   [INFO DRT-0199]   Number of violations = 0.      (sixth and last)

The 107 cells are 29 slew buffers, 6 hold buffers in ``func`` and 63 in ``shift``, 8 clock split
buffers and one macro delay stage. Detailed routing took 31 minutes at 31.1 GB. A first run of
this attempt was stopped in its first routing iteration by the kernel's out-of-memory killer while
a sign-off run of the revision shared the machine, and was run again alone.

``signoff run`` on the repaired database (a copy of ``signoff/mre_engine.toml`` naming it, -j 12)
passed all 28 checks; only ``record`` could not compare, as that copy had no rows. The project's
own checks on it all passed.

==========================================  ==========================  ==========================
Item                                        Third pass                  Seventh repair attempt
==========================================  ==========================  ==========================
router violations                           0                           0
setup ``func`` SS                           -4.0 ps, 1 endpoint         +0.3 ps
hold ``func`` SS, TT, FF                    met                         +18.3, +14.4, +7.9 ps
hold ``shift`` SS, TT, FF                   -4.0 ps at FF (17 ends)     +10.1, +10.1, +4.0 ps
signal slew (limit 320 ps)                  1 pin at 320.9 ps           met (worst 285.5 ps)
clock-pin slew at TT (limit 60 ps)          135.8 ps on 22 pins         met (worst 48.4 ps)
macro clock lead (own check, 15 to 45 ps)   3 of 11 missed              all 11 within (19.8 to
                                                                        43.0 ps)
DRC, LVS, IR drop                           pass, 0.79%                 pass, 0.80%
cells, cell area                            69,588, 10,240 um2          69,695, 10,251 um2
==========================================  ==========================  ==========================

``signoff run signoff/mre_engine.toml --record -j 14``, once the configuration named this
database, gave SIGNOFF PASS (28 passed), and ``runs/signoff.csv`` holds its figures. The base is
now signed off on this database: ``FINAL_RESULTS``, ``signoff/mre_engine.toml`` and
``make signoff`` take the repaired results, and the base's rows are gone from ``signoff/pending``.
The setup margin left is thin (+0.3 ps on the statistics bypass), and so is shift-mode hold at FF
(+4.0 ps).

Clean rebuild and make signoff
------------------------------

In a fresh clone at commit 2bc74fe with an empty build folder, ``make repair`` rebuilt the base
from synthesis (detailed route of the flow 1 h 50 min, the repair's 31 min, 8 threads) and gave
the same repair (107 cells added, 8 resized, 0 router violations, final report setup +0.32 ps).
The clone was then brought to commit 9f487f1, whose base stages are unchanged, and ``make signoff
SIGNOFF_RUN_ARGS=--record`` found them up to date by content, built the revision and ran both
sign-off configurations and the own checks::

   SIGNOFF PASS mre_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS mre_engine check-scan-shift ... PASS mre_engine check-eco-room-bad   (10 of 10)

Every base figure that it wrote to ``runs/signoff.csv`` equals the committed one. The revision's
part of that run failed on the threshold-voltage swap stage of that commit (``eco_revision``
record), so the run as a whole exited with an error, and the base stages were not built by the
same command that signed them off.

