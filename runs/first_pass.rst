First full pass
===============

The first run of the full design from RTL to GDS and through the whole sign-off command: RTL
e594ea5, flow scripts of commit 5b45d81 (clock tree balanced by inserted delay, scan chains
regrouped by clock leaf, shift-mode hold repaired after the tree), 8 threads. The sign-off run was
``signoff run signoff/mre_engine.toml --record -j 12``, whose figures are in ``runs/signoff.csv``.

.. image:: images/first_pass.png
   :width: 600

Verdict: SIGNOFF FAIL, 25 checks passed, and ``slack``, ``clocks`` and ``electrical`` failed.
Every miss is listed in ``signoff/pending``.

Stages
------

==============  ==========  ==========================================================
Stage           Time        Notes
==============  ==========  ==========================================================
clock tree      8 min       2,342 hold buffers, 504 delay cells in the branch chains
shift repair    1 min       55 endpoints, 56 buffers
global route    12 min      overflow 0, WNS -4.7 ps, hold +4.96 ps, 330 hold buffers
detailed route  102 min     25,360 violations after the first iteration, 0 after the
                            ninth, 31 GB
fill, final     6 min       GDS of 104 MB
sign-off        23 min      with 12 cores
==============  ==========  ==========================================================

Timing
------

Worst slack from the sign-off run, in ps, with parasitics extracted from the routed layout.

======  ======  ==========  =========  ===================================================
Mode    Corner  Setup       Hold       Worst hold path
======  ======  ==========  =========  ===================================================
func    SS      -10.2       -11.9      ``u_ingress.beat_data[51]`` to
                                       ``u_relay_cam ... word[22]``, scan input
func    TT      +158.3      -9.7       the same
func    FF      +218.2      -11.4      the same
shift   SS      +165.5      -49.5      ``scan_in[2]`` to its first flip-flop
shift   TT      +399.5      -38.4      the same
shift   FF      +498.1      -32.7      the same
======  ======  ==========  =========  ===================================================

The worst setup path runs from ``u_stats.match_one_back_8`` through the statistics bypass to
``u_stats.reference_9[31]``; 4 of 25,746 endpoints miss, by 22 ps in all. In ``func`` 3 to 24
endpoints miss hold, depending on the corner. In ``shift`` 195 to 333 endpoints miss, mostly
the transfers between the control and core trees and the scan inputs.

The ``shift`` misses were not seen by the flow. The tree step's shift repair read the
``shift`` constraints with ``scan_en`` held at 1, and OpenSTA passes no clock edge through a gate
whose SE pin is held at 1, so every gated register was untimed there, while sign-off times them.
The repair now leaves ``scan_en`` free (``flow/scripts/clock_tree_shift.tcl``). Run alone on this
pass's tree database, it found 1,309 endpoints below its 10 ps margin (worst -45.5 ps) and left
+9.2 ps with 1,495 buffers; with a 5 ps margin it needed 629 buffers. That change has not been
taken through routing yet.

A repair on the routed database was tried as well: a session with the ``shift`` constraints and
extracted parasitics found 547 hold endpoints (worst -50.7 ps) and inserted 52 buffers, and 1,892
nets were unrouted for the incremental route. The detailed router then reported 984,992
violations at 30% of its first pass after 9 minutes, so it was stopped and the script was not
kept. This database is the one signed off here.

Other results
-------------

==========================  ==============================================================
Figure                      Value
==========================  ==============================================================
die                         311.04 by 259.20 um, notch from (186.6, 142.6)
cells                       62,960 without fill, taps and decaps, 11,721 registers
cell area                   9,575 um2, macros 21,003 um2
utilization of the L core   45.9% at the start, 47.6% at the end
SLVT share                  2,860 of 62,960 cells (4.54%)
wire length                 709,325 um, 707,891 vias, M2 to M7
router violations           0
DRC                         0 judged violations; 73,299 markers in 19 rules that stock
                            blocks break too, on 167 of the die's 832 windows
LVS                         pass (metal and vias traced to the cells' pins, since the kit
                            has no LVS deck; the SRAMs are black boxes)
power                       27.9 mW on the workload, 19.3 mW of it in the macros
                            (estimate, typical SRAM views plus 1.5 mW each)
static IR drop              0.86% (6.0 mV), fed over the M9 pin shapes
clock insertion             446 ps at SS, 269 ps at FF (mean at the registers)
port-register skew          33 ps
==========================  ==============================================================

The project's own checks on this netlist: the scan shift simulation passed on all 16 chains,
the four-state reset simulation passed, the SLVT share passed, and utilization passed at the start
and the end. The macro clock lead failed for 8 of 11 macros, which lead their registers by 51 to
61 ps at the slow corner (bar 45 ps) and by 27 to 36 ps at the fast corner.

Congestion
----------

.. image:: images/first_pass_rudy.png
   :width: 500

The picture is the estimated routing demand (RUDY) of the global-route database. The macros and
the notch show as full because their blockages leave no capacity. The hottest spot is where
channels A and B open into the lower arm, which global routing handled with no overflow (usage
24% on M2 to M4).

Misses and their causes
-----------------------

- ``clocks``: 29 control-domain clock pins (``u_ctrl_port.xwdata``) have 80.7 ps of slew at TT
  (limit 60). Their leaf buffer drives 17 pins over a long wire.
- ``electrical``: 41 pins exceed the 320 ps slew limit at SS by up to 49 ps, on the fan-out of
  the ingress beat register after routing.
- ``slack``: as above.
- Macro clock lead at the slow corner: the macro taps are reached over long wires, whose delay
  does not scale with the corner as the cells' does.

Not checked in this run: the revisions, which do not exist yet, and ``faults``, for which no
fault is listed.

Second pass
-----------

The flow of commit 8995111, with the shift repair timing the gated registers, was run again from
the clock tree on the same placement and signed off with ``--record`` (the figures now in
``runs/signoff.csv``). The shift repair found 1,309 endpoints below its 10 ps margin (worst -45.5
ps) and inserted 1,495 buffers. Global routing gave overflow 0, setup WNS -4.8 ps, hold +5.04 ps
and 126 more hold buffers. Detailed routing took 9,157 s and ended with 0 violations. The verdict
was SIGNOFF OPEN: 25 checks passed, and ``slack``, ``clocks`` and ``electrical`` failed only
items that ``signoff/pending`` lists.

======  ======  ===================  ===================  ===================  ==================
Mode    Corner  Setup, first (ps)    Setup, second (ps)   Hold, first (ps)     Hold, second (ps)
======  ======  ===================  ===================  ===================  ==================
func    SS      -10.2                -12.2                -11.9                -8.5
func    TT      +158.3               +165.6               -9.7                 -4.5
func    FF      +218.2               +222.8               -11.4                -5.6
shift   SS      +165.5               +90.1                -49.5                -8.5
shift   TT      +399.5               +347.9               -38.4                -4.5
shift   FF      +498.1               +464.5               -32.7                -5.6
======  ======  ===================  ===================  ===================  ==================

The shift misses fell from 195 to 333 endpoints to 2 to 13, and the worst of them is now the
functional path from the ingress beat register to ``u_rewriter.ip_checksum_inverted``, the same
as in ``func``. The second pass has 64,200 cells (4.45% SLVT), 9,708 um2 of cell area, 47.9% of the
L core at the end, 711,440 um of wire, 0 judged DRC violations, LVS passing, 0.86% IR drop and
27.9 mW. Clock-pin slew is 81.5 ps on 16 control pins, and 37 to 60 pins exceed the signal slew
limit, up to 371 ps. The scan shift simulation, the four-state reset simulation, the SLVT share and
utilization passed on its netlist; the macro clock lead failed for 8 of 11 macros (48 to 61 ps at
the slow corner). The remaining misses need a repair on the routed database, which the flow does
not have yet.
