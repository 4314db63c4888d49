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
