Revision route on the third pass
================================

The revision ``mre_engine_eco`` carries both functional changes of the specification's Revisions
section. It was built on the third pass's routed database, rebuilt unchanged from an empty build
folder, with the flow at commit 057e07d: ``make eco-place`` and then ``make eco-route`` (8
threads).

Placement
---------

Each step copies its changed registers' fan-in cones from its own synthesis into the database
(``eco_diff.py``), places the new cells in the free rows beside the unit that it changes
(``eco_place.tcl``), hangs new flip-flops on the nearest clock leaf of their domain and stitches
them into the nearest scan chain. Both steps are proved equal to their synthesized netlists by
``eco_diff.py``'s ABC proof in functional mode::

   PASS eco_counts step1: added 161, removed 0, resized 0, moved 0, 161 of at most 200 changed
   PASS eco_counts step2: added 69, removed 0, resized 0, moved 0, 69 of at most 200 changed
   eco: 11 flops stitched, chains of 731 to 743 flops

Repair and route
----------------

``make eco-route`` runs the base's repair stage without its clock-tree steps, with every old cell
kept in place. The stage's setup repair may only swap threshold voltage, buffer, clone and split
loads, and an old cell that another step gave a wider outline takes its old master back (2 cells
here). The nets of both steps were estimated from placement in place of the base's extraction
(452 nets), and the repair then added 101 cells: 34 slew buffers, one clone, 3 hold buffers in
``func`` and 63 in ``shift``. Those cells repair paths of the base and of both steps together, so
they are counted for the revision as a whole, apart from the two steps' own counts.

The first route of the revision left 153 nets open, because the incremental global route did not
know nets made in earlier sessions (see the repair stage's record). With those nets made again
after the route starts, the second route gave every net a guide and routed clean::

   repair: 101 cells added, 0 removed, 10 resized, 147 moved, 331 neighbours, 1454 nets routed again, 331 of them made again
   repair: every net has a global route
   [INFO DRT-0199]   Number of violations = 6958.      (first iteration)
   [INFO DRT-0199]   Number of violations = 0.         (last iteration)

The 147 moved cells are the revision's own, which the detailed placer shifted by up to 17.1 um;
no old cell moved.

Sign-off
--------

``signoff run signoff/mre_engine_eco.toml --record -j 8`` on that database gave SIGNOFF FAIL, but
every failed check failed only because its pending row had nothing left under it. Three checks
are open:

==================  ========================================================================
Check               Result
==================  ========================================================================
slack               setup met at every corner (worst +9.8 ps, ``func`` SS); hold in ``shift``
                    at FF -1.6 ps on 1 of 23,516 endpoints, from
                    ``u_ctrl_port.g_stage[7].stage_word[4]`` to ``u_ctrl_regs.cmd_wdata[228]``
clocks              clock-pin slew at TT 136.1 ps on 16 pins (limit 60), on the base tree
equiv               4 of 11,744 registers undecided (``u_key_lookup.bank_addr[1]``, ``[2]``,
                    ``[6]``, ``[9]``) at ``patience = 4``
==================  ========================================================================

Everything else passed: frozen (ports, pins, pin order, outline and placement kept; 331 cells
added, 0 removed, 9 resized, 0 moved, 2,062 nets routed again), rtl (27 of 37,866 compare points,
the key banks' address bits, rest on 20,000 random cycles), gatesim, bench (530.2 Mpps, 13
cycles, command acknowledge in 10 cycles), coverage, mutants, structure, crossings, placement,
macros, grid, routing, antenna, power (28.2 mW), IR drop (0.80%), DRC (0 violations), LVS,
corners, parasitics, electrical (signal slew met), sdc, constrained and exceptions.

The undecided registers are the CRC hash of the relay address and port, which neither change
touches. The final netlist keeps the base's gates for it, and the patched RTL's own synthesis
maps it differently, so the proof compares two unrelated XOR networks. The hold miss and the
clock-pin slew are the base's own classes (the base has -4.0 ps on 17 endpoints and 135.8 ps on
22 pins), which the revision keeps with the base tree.

The project's own checks on the revision (the same commit) gave:

===========================  ======  ==========================================================
Check                        Result  Figure
===========================  ======  ==========================================================
cell counts of each change   PASS    161 and 69 added, none moved, removed or resized
bad case of the counts       PASS    a limit of 5 stops step 1 by its count
scan shift                   PASS    all 16 chains of the final netlist
four-state reset             PASS    final netlist
SLVT share                   PASS    2,876 of 69,919 cells, 4.11% (at most 32%)
utilization                  PASS    45.9% of the L core at the start, 48.7% at the end
macro clock lead             FAIL    2 of 11 outside 15 to 45 ps: statistics bank 0 63.8 ps
                                     slow, context bank 0 14.9 ps fast
===========================  ======  ==========================================================

Not run on the revision: a routed-database repair of the clock tree, which the revision leaves as
the base has it.

``equiv`` was run again alone with ``patience = 16`` in place of 4, which multiplies the
command's time-outs, and left the same 4 registers undecided (243 s), so the setting was not kept.
``eco_diff.py``'s own proof of the placed revision against the same synthesized netlist covers
these registers among its 26,961 points, but it is the project's check, not sign-off's.

On the repaired base
--------------------

Once the base was signed off on the repair stage's database, the revision was built again on that
database (``make eco-place`` and ``make eco-route`` with ``ECO_BASE`` and its parasitics and
constraints taken from ``build/flow/results/asap7/mre_engine/repaired``, now the make file's
default, and the revision's ``[frozen]`` start moved there too). The two steps placed as before
(161 and 69 cells, none moved, removed or resized, both proved by ``eco_diff.py``). Since the base
had already been repaired, the revision's own repair added only 14 cells (8 slew buffers, one
clone, 5 hold buffers) and swapped the threshold voltage of 2, and the route took every net with
a guide and ended at 0 violations after seven iterations (5,165 after the first)::

   repair: 14 cells added, 0 removed, 3 resized, 148 moved, 216 neighbours, 982 nets routed again, 244 of them made again
   repair: every net has a global route

``signoff run signoff/mre_engine_eco.toml --record -j 14`` on that database: 26 checks passed,
equiv still open on the same 4 CRC registers, and one real miss, setup in ``func`` at SS by 1.2 ps
on 1 of 25,770 endpoints, from ``u_stats.match_one_back_8`` to ``u_stats.reference_9[30]``: the
statistics bypass, which the first change extends with its timestamp compare, and where the base
keeps only +0.3 ps. The shift-mode hold miss and the clock-pin slew of the first revision route
are gone with the repaired base (shift hold +7.2 ps at FF, clock-pin slew 52.2 ps at TT), and
``slack`` and ``clocks`` failed here only on the pending rows that they had left empty. Frozen
figures against the repaired base: 244 cells added, 0 removed, 2 resized, 0 moved, 1,080 nets
routed again. DRC 0, LVS, IR drop 0.80%, power 28.2 mW. The project's own checks on it all passed:
the cell counts of each change and their bad case, scan shift on all 16 chains, the four-state
reset, SLVT share 4.11% (2,871 of 69,939), utilization 48.7% at the end, and the macro clock lead
of all 11 macros (19.8 to 44.3 ps).

The revision is therefore open on two items, the setup miss and the undecided registers, and is
not signed off.

Setup by threshold-voltage swap
-------------------------------

The revision's repair ended at +9.5 ps of setup on its estimated parasitics, and the route took
the rest on the statistics bypass. The flow's final report on the routed revision, read with its
own extraction at both corners, gave the same -1.2 ps as sign-off at ``u_stats.reference_9[30]``::

   place13093/Y (BUFx3_ASAP7_75t_L)      18 loads  31.5 fF   slew 108.7   53.0  689.4
   place13092/Y (BUFx2_ASAP7_75t_SL)      9 loads  11.1 fF   slew  54.3  103.2  792.6
   u_stats.reference_9[30]$_DFF_P_/D                                           1347.4
   slack (VIOLATED)                                                              -1.2

The delay sits in the buffer tree of ``u_stats.match_one_back_8`` ahead of the carry chain that
the timestamp compare feeds. All of its cells belong to the base, so the revision may not give them
a wider outline, but a faster threshold voltage keeps outline and pins. A stage now follows the
final report (``flow/scripts/route_vt_swap.tcl`` of commit f148012, run by ``make eco-route``). It read the routed
database with the report's extraction, ran the setup repair with threshold-voltage swaps alone
and a 12 ps margin, took back any swap that left less than 8 ps of hold through the cell, and
handed the database to the final report and GDS again, with no new route.

Its first run stopped at the first swap with signal 11 in ``grt::GlobalRouter::addDirtyNet``, the
router's callback on a master swap. With ``global_route -start_incremental`` ahead of the swaps
the callback has its grid, and no global route follows. On a copy of the revision's routed
database (script of commit f148012, 4 threads)::

   vt_swap: _59631_ from AO21x1_ASAP7_75t_L to AO21x1_ASAP7_75t_SL, hold slack 54.1 ps
   vt_swap: place13098 from BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL, hold slack 98.2 ps
   vt_swap: place13097 from BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL, hold slack 98.2 ps
   vt_swap: place14189 from BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL, hold slack 191.0 ps
   vt_swap: place14180 from BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL, hold slack 152.0 ps
   vt_swap: 5 cells swapped, 0 taken back

==========================================  ==========  ==========
Final report, ``func``                      Before      After
==========================================  ==========  ==========
setup WNS at the slow corner                -1.2 ps     +12.5 ps
setup TNS                                   -1.2 ps     0
hold WNS                                    +8.4 ps     +8.4 ps
cells swapped to SLVT                                   5
==========================================  ==========  ==========

Shift-mode hold was not read in that trial, and neither were the wires of the swapped cells.

``make signoff SIGNOFF_RUN_ARGS=--record`` at commit 9f487f1 built the revision with this stage
and made the same 5 swaps. Sign-off then passed setup (+12.5 ps) but failed ``routing``, ``lvs``
and ``parasitics`` on 11 open nets, each on a pin of a swapped cell::

   routing opens fail 11 of 71470 signal nets open: net13097 (place13093/A on M1 at 90.639 135.675 um
   does not reach place13094/A), ... _10034_ (u_stats.match_one_back_8$_DFF_P_/QN on M1 at 90.029
   149.544 um does not reach rebuffer14749/A), ...

The LVT and SLVT views of BUFx6f have the same pin shapes in the kit's LEF, so the opens come from
the swap session and not from the cells. The likely cause is the incremental router's callback,
which takes each swapped cell's nets as dirty and is never followed by the route that would mend
them, but this was not traced. The stage was taken out of ``make eco-route`` again, so the
revision is built as before and stays open on setup at -1.2 ps. A swap of this kind needs the
repair stage's incremental global and detailed route of the touched nets, which was not run for
lack of time.

Swaps without the router
------------------------

The 11 open nets were read in the trial's database: each had lost its whole wire, not a piece of
it, and each is a net of a swapped cell. A plain database session (``odb`` read alone, no router or
timer loaded) swapped the same 5 cells on the revision's routed database, and the decoded wire of
each of their 11 nets came out unchanged. The swap itself keeps the wires, so the router's
callback in the choosing session took them off.

``make eco-route`` now ends (commit fcbad69) with the flow's final report, ``route_vt_swap.tcl``,
which reads its extraction at both corners and chooses the swaps as before but writes only their
list (``6_vt_swaps.txt``) and no database, then ``apply_vt_swap.py``, which makes the listed swaps
on the repair stage's routed database in a plain database session, and the final report and GDS
again. The script stops with an error, writing no database, if a cell's master is not the one
listed, if the new master differs in size or pin names, if a swapped cell moved, or if any wire of
a swapped cell's nets differs from the one it read. ``make check-vt-swap-bad`` feeds it a wrong old
master, a master of another size, one with other pins, a missing instance and a short line, and
each is refused for its own fault with no database written. The checks on a moved cell and on a
changed wire have no bad input that reaches them, since a plain swap moves neither; the check
that each net had a wire before the swap was seen to fail on the trial's database
(``net _00580_ of a swapped cell had no wire before the swap``).

The stage chose the same 5 cells (8 threads, log ``6_eco_vt_swap.log``)::

   vt_swap: before            worst slack max -1.2   worst slack min 8.4   tns max -1.2
   vt_swap: 5 cells swapped, 0 taken back
   vt_swap: after             worst slack max 12.5   worst slack min 8.4   tns max 0.0
   apply_vt_swap: 5 cells swapped, the wires of their 11 nets unchanged

and the second final report gave +12.48 ps of setup.

``make signoff SIGNOFF_RUN_ARGS=--record`` at commit 0ffe562, in a fresh clone whose build folder
held the results of this build, found every stage of both revisions up to date by content and ran
both configurations and the own checks. The base gave SIGNOFF PASS (28 passed). The revision
passed setup and routing, lvs and parasitics, and failed only where its setup row in
``signoff/pending`` had nothing left under it; ``equiv`` stayed open on the same 4 registers of the
CRC hash with signoff 1.6d. All 21 own checks of both revisions passed. The setup row was then
removed (commit 32fc53f).

====================================  ============================  ================================
Revision, sign-off                    Before the swaps (above)      With the swaps (0ffe562)
====================================  ============================  ================================
setup, ``func`` SS                    -1.2 ps, 1 endpoint           +12.5 ps
worst setup path                      ``u_stats.match_one_back_8``  ``u_media_clock.arrival_rtp[0]``
\                                     to ``reference_9[30]``        to ``u_stats.stat_rdata[159]``
hold, ``func`` FF                     +8.4 ps                       +8.4 ps
hold, ``shift`` FF                    +7.2 ps                       +7.2 ps
clock-pin slew at TT                  52.2 ps                       52.2 ps
open nets (routing, lvs)              0                             0
cells added, removed, resized, moved  244, 0, 2, 0                  244, 0, 7, 0
SLVT share                            4.11% (2,871 of 69,939)       4.11% (2,876 of 69,939)
DRC, IR drop                          0, 0.80%                      0, 0.80%
====================================  ============================  ================================

Release run
-----------

Release 1.0 is commit 32fc53f. ``make signoff SIGNOFF_RUN_ARGS=--record`` ran at that commit in a
fresh clone whose build folder held the results above; every stage of both revisions was found up
to date by the content of its inputs, so nothing was built again. The base gave SIGNOFF PASS with
28 checks passed. The revision gave SIGNOFF OPEN, 28 checks passed and ``equiv`` open on its
``tool:`` row (the same 4 CRC registers), so it is not signed off and is released with that row.
Each figure equals the run at 0ffe562 (``runs/signoff.csv``)::

   SIGNOFF PASS mre_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        39 of 39 items passed, 192 s      (revision)
   PASS  frozen       5 of 5 items passed, 289 s        (revision)
   PASS  routing      5 of 5 items passed, 1029 s       (revision)
   PASS  drc          3 of 3 items passed, 1227 s       (revision)
   SIGNOFF OPEN mre_engine_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

All 10 own checks of the base and all 11 of the revision passed, the next-state proof of the four
registers and the swap script's bad cases among them. The summary of that ``make signoff`` wrote
``PASS signoff run mre_engine_eco`` for the open run, since it read only the exit code, which is 0
for SIGNOFF OPEN. Since then (``scripts/signoff_verdict.sh``) the summary reads the verdict and
writes ``OPEN`` for it; its bad cases (``make check-signoff-verdict-bad``, in ``make ci``) give FAIL
for a failed run, a passing verdict with a non-zero exit, a log without a verdict and one without
an exit code.

``signoff run --only equiv`` with ``patience = 16`` in a copy of the revision's configuration
(signoff 1.6d, after the release run) left the same 4 registers undecided in 245 s.

``make handoff`` at the same commit, in the same clone, wrote the views of both revisions from
these databases. ``signoff run signoff/mre_engine.toml --release`` (own output folder), run after
it on the same base databases at commit 24d1cde, which changed no input of the base, gave SIGNOFF
PASS with 29 checks passed, ``record`` comparing 18 figures with ``runs/signoff.csv``::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mre_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It was not run on the revision, since a row is pending.

The layout picture of the revision, ``runs/images/eco_release.png``, was drawn from its final GDS by
``make picture``, which then drew the layers in KLayout.

Clock gate copies
-----------------

A base whose clock tree copies a clock gate (``X_copy_1`` and so on, on the gate's enable and
test enable, sharing its registers) was refused by ``eco_diff.py``, which took each copy for a
register missing from the step's netlist. ``eco_diff.py`` now takes such a copy for its gate when
it is a clock gate of the same kind, its ``ENA`` and ``SE`` are on the gate's nets or on nets of
the same structure, and its clock comes through buffers from the gate's clock. Registers behind a
copy are read as behind the gate. A copy takes every edit of the gate's inputs, and it is never
counted as a changed or added register. Any other copy is refused by name::

   eco_diff: ERROR clock gate copy u_ctrl_port.u_access_gate.u_icg_copy_1 has ENA on u_ctrl_port.command_load, which differs from ENA of u_ctrl_port.u_access_gate.u_icg (u_ctrl_port.access_load)
   eco_diff: ERROR u_ctrl_port.u_access_gate.u_icg_spare_copy_1 is named as a copy of clock gate u_ctrl_port.u_access_gate.u_icg_spare, which is not in the database

``eco_place.tcl`` hangs a new flip-flop behind a copied gate on the nearest leaf of the gate and
all its copies.

Neither step adds, removes or resizes a clock gate. Step 1 adds one flip-flop
(``u_stats.timestamp_changed_9``) behind ``u_stats.u_gate_9.u_icg``. Step 2 changes the enable
logic of ``u_ctrl_port.u_access_gate.u_icg`` and ``u_ctrl_port.u_rdata_gate.u_icg`` through the
decode of ``core_access``, and ``eco_diff.py`` mends it inside the enable cone, so both gates keep
their ``ENA`` nets.

The routed base was not available, so the cases were run on the clock-tree database of the flow
rebuild (``4_cts.odb``), with each step made there the way ``make eco-place`` makes it. A copy was
added by ``tests/cases/eco_gate_copy.tcl``:

============================================  =================================================
Case                                          Result
============================================  =================================================
step 1, copy of ``u_stats.u_gate_9.u_icg``    161 cells added, edits identical to those without
with 38 of its 76 clock pins                  the copy, the new flip-flop on the copy's leaf,
                                              proved at 26,939 points
step 2 from step 1, copy of                   69 added, none removed, resized or moved, as
``u_ctrl_port.u_access_gate.u_icg``           without the copy, proved at 26,961 points
(``make check-eco-copy``)
copy with another enable, test enable or      each refused by name, no edits written
clock, or of a missing gate
(``make check-eco-copy-bad``)
============================================  =================================================

The path where a gate's own ``ENA`` pin is moved was run on the synthesized database with a
netlist whose ``u_stats.u_gate_9.u_icg`` enable was inverted by hand. Gate and copy were moved to
the same net and proved. With the copy left out of the edit, the proof failed at
``u_stats.u_gate_9.u_icg_copy_1/ENA``.

The first version put every copy input into the proof. Step 2 then made the same edits but
reported 16 changed registers against 15, because the extra outputs changed the counterexamples
that the proof returned. Only copy inputs that differ in structure from the gate's are now
compared, so a database with copies gives the same rounds as one without. The same runs showed
that an empty counterexample from ABC stopped ``eco_diff.py`` with a traceback, which is fixed.
