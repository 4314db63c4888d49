Placement trial
===============

The first synthesis of the full RTL (commit 9c8632d), taken through floorplan and placement with
the flow of commit 1226ddf (``make place``, 8 threads, about 13 minutes from a clean tree). Clocks
are ideal and parasitics come from placement, so the figures judge the RTL and the floorplan, not
the clock tree.

.. image:: images/place_trial.png
   :width: 600

Synthesis
---------

=============================  ==================================================
Figure                         Value
=============================  ==================================================
cells (macros included)        57,444
flip-flops                     12,234 DFFHQN, swapped for SDFH scan flip-flops
clock gates                    297 ICGx2
reset synchronizer flip-flops  6 DFFASRHQN
standard-cell area             7,656 um2 at synthesis, 9,406 um2 placed with scan
macro area                     21,003 um2 (7 fakeram_256x128, 4 fakeram7_256x256)
SLVT share                     7.6% of cells at synthesis, 3.2% placed
=============================  ==================================================

Floorplan
---------

``flow/scripts/floorplan_size.tcl`` sets W from the synthesized area, the scan swap and the
macros, so that the start utilization of the L-shaped core is 46%. The run gave W = 313.308 um
and H = 261.090 um (1.200 to 1), a notch from (188.028, 143.640) to the northeast corner, and a
start utilization of 45.92% of the 65,144 um2 L core. The die is larger than the estimate of 304 by
253 um because the scan flip-flops add 892 um2. The six macro columns fit with channels A and B of
12.0 um and C of 22.0 um, so channel C was not narrowed. ``make check-floorplan`` passed every item
and ``make check-floorplan-catches`` showed it rejecting a pin order file with a header input on
the north edge.

Timing at placement
-------------------

Worst setup slack is +12.8 ps (TNS 0) in ``func`` at the slow corner, inside the 47 ps allowed at
this stage. The worst path is the UDP checksum fold of ``mre_rewriter`` into the header store:

::

   u_rewriter.udp_final_sum_q[7]/QN (SDFHx1)                      64.0
   _69467_ .. _69470_ (MAJx2, four in series)                    366.3
   _69503_, _69516_ (AND5x1, zero test for the 0xFFFF rule)      525.8
   place11421/Y (BUFx6f, fanout 27)                               582.4
   _69934_/Y (INVx1, fanout 8)                                    841.3
   u_header_store.g_entry[4].g_half[15].value[14]/D               852.8
   required                                                       865.6
   slack                                                           12.8

The fold of the final end-around carry is a ripple of majority gates, and its result then fans
out to the halfword of every store entry. It is the first candidate for a change in the RTL (a
carry-select fold, or registering the checksum before the write into the store), to be made only
if the clock tree eats the margin.

Hold at the fast corner is -11.0 ps on the macro inputs, which is the macros' 50 ps hold before
the clock tree gives the macro clock pins their early arrival. ``shift`` has +7,219 ps of setup and
+2.2 ps of hold. Crossing and reset bounds have over 600 ps of margin.

``signoff run signoff/mre_engine.toml --early`` on ``3_place.odb`` gave SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passing. The first attempt failed ``sdc`` because the
locked limits name no port entry for the clocks, the resets and the shift mode's functional ports.
The project's configuration adds them (BUFx4 drivers, 2.0 ns in shift), tightening nothing away.

Not run
-------

No clock tree, global route, congestion map, detailed route, DRC, IR drop or power. The placer's
routability estimate ended at a congestion of 1.045 with its target met, but that is not a
global-route overflow figure. Scan chains are not stitched (each scan flip-flop shifts into itself).
