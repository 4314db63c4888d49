Power of release 1.0
====================

The power of the base ``mre_engine`` of release 1.0, broken down before any change for power. The
database is a rebuild of release 1.0 from a clean checkout at commit 0eac91a, whose flow inputs
are those of the release commit 32fc53f (8 threads, ``make repair``). The figures are those of the
sign-off command's own ``power`` check on the workload run of the bench, with its own extraction,
at TT, run as ``signoff run signoff/mre_engine.toml --only power`` with an output folder of its
own on the repaired database, the one that is signed off. Its ``power_mw`` equals the release
run's (28.1927 mW), so the rebuild is the released database. The breakdown by group is
``scripts/power_breakdown.py`` on the check's ``power/instances.tsv``, which lists every instance.

The check's lines::

   PASS  power        4 of 4 items passed, 240 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128, fakeram7_256x256 is only what Liberty and
           power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=28.193

   clock_power_mw 5.173        sequential_power_mw 2.290     combinational_power_mw 1.442
   internal_power_mw 7.192     switching_power_mw 2.946      leakage_power_mw 1.555
   macro_power_mw 19.287       pad_power_mw 0.0

``power_mw`` adds 1.5 mW for each of the eleven macros to their Liberty power, so
``macro_power_mw`` is 2.787 mW of Liberty power and 16.5 mW of estimate. The power outside the
macros, ``power_mw - macro_power_mw``, is 8.905 mW. The same check on the routed database before
the repair stage gave 28.177 mW and 8.890 mW outside the macros.

=========================================  ========  ===========  ===========  ========  ======
Group                                      Cells     Dynamic mW   Leakage mW   Total mW  Share
=========================================  ========  ===========  ===========  ========  ======
clock tree buffers (builder, dummy loads)  2,940     3.133        0.019        3.152     35.4%
registers and latches                      11,722    2.256        0.034        2.290     25.7%
combinational logic and repair buffers     44,831    1.307        0.079        1.386     15.6%
clock delay chains (``clock_delay_*``)     686       1.116        0.001        1.116     12.5%
builder's balancing buffers                92        0.767        0.000        0.768     8.6%
clock gates                                277       0.133        0.001        0.134     1.5%
hold buffers                               9,138     0.057        0.004        0.060     0.7%
tie, tap and fill                          164,148   0            0            0         0
outside the macros                                                             8.905     100%
SRAM macros, Liberty power (estimate)      11        1.369        1.418        2.787
=========================================  ========  ===========  ===========  ========  ======

The share is of the power outside the macros. The clock network (tree buffers, chains, balancing
buffers and gates) draws 5.170 mW, within 0.1% of the check's ``clock_power_mw``, and 58% of the
power outside the macros. The registers' 2.290 mW include their clock pins' internal power, which
the instance table does not split from the rest of a register. Hold buffers are counted by name
(``hold*``, ``sync_hold_*``) and by the kit's delay cells (``HB*``): there are 9,138 of them, but
they sit on scan and other quiet paths and draw 0.7%.

Leakage by threshold voltage::

   leakage LVT     227378 cells   0.1026 mW
   leakage SLVT      6456 cells   0.0347 mW
   leakage macro       11 cells   1.4179 mW
   leakage of standard cells 0.1374 mW, 1.54% of the power outside the macros

The standard cells leak 1.54% of the power outside the macros, under the 2% at which a move to RVT
would pay at TT, so no threshold-voltage recovery is made. Most of the check's 1.555 mW of
leakage is the macros' own.

What this points to
-------------------

The clock network is the one group large enough to take 15% (1.34 mW) off the power outside the
macros. Of its 5.170 mW, 3.152 mW is the builder's 1,910 drivers and their nets, and 1.884 mW is
balancing: the flow's 686 chain cells (1.6 uW each) and the builder's 92 balancing buffers
(8.3 uW each, on long nets). The gates themselves draw little. A shorter tree with fewer
buffers therefore pays only if it does not need more chain cells.

The designed tree of the clock-tree trials (``runs/clock_tree_design.rst``, trial f10) has these
clock cells at global route, against release 1.0 on its routed database before the repair stage
(which adds 8 clock buffers and 1 chain cell):

=====================================  ============  ============
Clock cells                            Release 1.0   Trial f10
=====================================  ============  ============
tree drivers                           1,910         715
chain cells (``BUFx2``)                685           935
builder's balancing buffers            92            3
clock gates                            277           418
=====================================  ============  ============

Its power was not measured, since the check needs a routed database and the trial was taken to
global route only. At release 1.0's power per cell, the change of counts would be worth about
-2.0 mW of tree drivers, +0.4 mW of chains and -0.7 mW of balancing buffers, but the new tree's
buffers drive larger loads than the builder's, so this is an estimate by count only. The chains
are the part of the new tree that costs power: cutting them is the next step.

Not done here: the revision of release 1.0 was not measured again (the release run gave 28.2273 mW
for its ``power_mw``, 0.035 mW above the base), and its breakdown is taken to be the base's.
