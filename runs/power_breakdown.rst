Power of release 1.0
====================

The power of the base ``mre_engine`` of release 1.0, broken down before any change for power. The
database is a rebuild of release 1.0 from a clean checkout at commit 0eac91a, whose flow inputs
are those of the release commit 32fc53f (8 threads, ``make repair``). The figures are those of the
sign-off command's own ``power`` check on the workload run of the bench, with its own extraction,
at TT, run with ``--only power`` and an output folder of its own on the flow's routed
``6_final.odb``. That is the database before the repair stage, which in release 1.0 added 336
cells and resized 7 on the routed database; the power of the repaired database itself was not
measured here. The breakdown by group is ``scripts/power_breakdown.py`` on the check's
``power/instances.tsv``, which lists every instance.

The check's lines::

   PASS  power        4 of 4 items passed, 272 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128, fakeram7_256x256 is only what Liberty and
           power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=28.177

   clock_power_mw 5.157        sequential_power_mw 2.291     combinational_power_mw 1.442
   internal_power_mw 7.179     switching_power_mw 2.943      leakage_power_mw 1.555
   macro_power_mw 19.287       pad_power_mw 0.0

The release run of 1.0 gave ``power_mw`` 28.1927 on the repaired database, 0.06% above this one.
``power_mw`` adds 1.5 mW for each of the eleven macros to their Liberty power, so
``macro_power_mw`` is 2.787 mW of Liberty power and 16.5 mW of estimate. The power outside the
macros, ``power_mw - macro_power_mw``, is 8.890 mW.

=========================================  ========  ===========  ===========  ========  ======
Group                                      Cells     Dynamic mW   Leakage mW   Total mW  Share
=========================================  ========  ===========  ===========  ========  ======
clock tree buffers (builder, dummy loads)  2,932     3.127        0.019        3.147     35.4%
registers and latches                      11,722    2.257        0.034        2.291     25.8%
combinational logic and repair buffers     44,816    1.308        0.079        1.386     15.6%
clock delay chains (``clock_delay_*``)     685       1.105        0.001        1.105     12.4%
builder's balancing buffers                92        0.767        0.000        0.767     8.6%
clock gates                                277       0.133        0.001        0.134     1.5%
hold buffers                               9,055     0.056        0.004        0.059     0.7%
tie, tap and fill                          164,080   0            0            0         0
outside the macros                                                             8.890     100%
SRAM macros, Liberty power (estimate)      11        1.369        1.418        2.787
=========================================  ========  ===========  ===========  ========  ======

The share is of the power outside the macros. The clock network (tree buffers, chains, balancing
buffers and gates) draws 5.153 mW, which is the check's ``clock_power_mw`` and 58% of the power
outside the macros. The registers' 2.291 mW include their clock pins' internal power, which the
instance table does not split from the rest of a register. Hold buffers are counted by name
(``hold*``, ``sync_hold_*``) and by the kit's delay cells (``HB*``): there are 9,055 of them, but
they sit on scan and other quiet paths and draw 0.7%.

Leakage by threshold voltage::

   leakage LVT     227206 cells   0.1025 mW
   leakage SLVT      6453 cells   0.0347 mW
   leakage macro       11 cells   1.4179 mW
   leakage of standard cells 0.1372 mW, 1.54% of the power outside the macros

The standard cells leak 1.54% of the power outside the macros, under the 2% at which a move to RVT
would pay at TT, so no threshold-voltage recovery is made. Most of the check's 1.555 mW of
leakage is the macros' own.

What this points to
-------------------

The clock network is the one group large enough to take 15% (1.33 mW) off the power outside the
macros. Of its 5.153 mW, 3.147 mW is the builder's 1,909 ``BUFx12`` drivers and their nets, and
1.872 mW is balancing: the flow's 685 chain cells (1.6 uW each) and the builder's 92 balancing
buffers (8.3 uW each, on long nets). The gates themselves draw little. A shorter tree with fewer
buffers therefore pays only if it does not need more chain cells.

The designed tree of the clock-tree trials (``runs/clock_tree_design.rst``, trial f10) has these
clock cells at global route, against release 1.0 at ``6_final``:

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

Not done here: the power of the repaired database of release 1.0 and of the revision of 1.0 were
not measured again (the release run gave 28.1927 and 28.2273 mW for ``power_mw``); their
breakdown is taken to be this one.
