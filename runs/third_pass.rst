Third full pass
===============

The third run of the whole flow, on a new machine with an empty build folder: RTL e594ea5, the
flow of commit bc01802, 8 threads. It carries every fix of the second pass's misses
that could be made before routing, so that the routed-database repair has little left to do.

Changes
-------

Each change answers a miss of the second pass (``runs/first_pass.rst``).

==========================================  ==============================================================
Change                                      Reason
==========================================  ==============================================================
setup margin 10 ps in every repair          setup fell by 7.4 ps from global route (-4.8) to sign-off (-12.2)
hold margin 18 ps after the tree and at     hold fell by 13.5 ps from global route (+5.0) to sign-off (-8.5)
global route (was 5)
slew and capacitance margin 20% in the      the routed fan-out of the ingress beat register reached 371 ps
electrical repairs                          against the 320 ps limit
tree nets split where their clock pins lie  16 control-domain clock pins reached 81.5 ps at TT (limit 60) on
more than 50 um from the driver or read     a leaf whose registers spanned 45 by 109 um
more than 40 ps at the slow corner
one ``BUFx2`` stage of useful skew ahead    the worst setup path lost 92 ps to the tree, its capture
of each register short of the setup         register on an early leaf
margin, where its own outputs and data
inputs have the room (28 registers)
==========================================  ==============================================================

The split took three nets, among them the control-port leaf that failed in the second pass::

   clock: net clknet_2_1_0_u_ctrl_port.access_clk split, 14 of 17 clock pins behind a buffer at
   81.2 104.0, farthest 64.5 um, slew 68.8 ps
   clock: net clknet_3_6_0_u_stats.clock_9 split, 4 of 7 clock pins behind a buffer at 86.8 116.0,
   farthest 68.5 um, slew 54.0 ps

Stages
------

==============  ==========  ==========================================================
Stage           Time        Notes
==============  ==========  ==========================================================
synthesis       3 min
floorplan       3 min
placement       14 min      repair_design with 20% margin: 78 buffers in 36 nets
clock tree      14 min      5,091 hold buffers at the 18 ps margin (2,342 at 5 ps in the
                            second pass), 657 delay cells, mean insertion 477 ps slow
shift repair    2 min       484 endpoints, 720 buffers
global route    22 min      overflow 0, 65 slew buffers, 87 setup buffers, 702 hold
                            buffers; 69,588 cells
==============  ==========  ==========================================================

Global route
------------

==========================  ==============  ==============
Figure (flow's own)         Second pass     Third pass
==========================  ==============  ==============
overflow                    0               0
setup WNS, slow             -4.8 ps         -17.1 ps, one endpoint
hold, worst                 +5.0 ps         +17.5 ps
cells                       n/m             69,588
==========================  ==============  ==============

The one setup miss at global route is the enable of the egress output clock gate, from the port
``hdr_out_tready``::

   u_egress.u_output_gate.u_icg/ENA (ICGx2_ASAP7_75t_L) 1123.36 1137.46  -14.10 (VIOLATED)

The port's input delay counts from the reference register that the constraints pick nearest the
mean clock arrival, and in the flow's own report after the tree that register was clocked at 511
ps against a mean of 477 ps, so the flow sees this path about 34 ps worse than the mean would
give. Every other endpoint met the 10 ps setup margin.

Detailed route took from 10:20 to about 14:30 on 8 threads (25,992 violations after the first
iteration, 3,790 after the second, 0 at the end), at 31 GB, more than twice the second pass's 102
minutes, with 5,400 more cells, most of them hold buffers.

Sign-off
--------

``signoff run signoff/mre_engine.toml --record -j 12`` on the routed database, figures in
``runs/signoff.csv``. Verdict: SIGNOFF FAIL, 25 checks passed, DRC and LVS among them, IR drop and
power (28.2 mW) passing. ``slack`` failed as a check only because the pending row for functional
hold had nothing left under it, and that row is now removed; ``clocks`` and ``electrical`` are
open. Against the second pass:

==========================================  ==========================  ==========================
Item                                        Second pass                 Third pass
==========================================  ==========================  ==========================
setup ``func`` SS                           -12.2 ps, 5 endpoints       -4.0 ps, 1 endpoint
hold ``func``, every corner                 -8.5 ps SS, -5.6 ps FF      met
hold ``shift``                              -8.5 ps SS, -5.6 ps FF      -4.0 ps FF, 17 endpoints
signal slew (limit 320 ps)                  60 pins up to 371 ps        1 pin at 320.9 ps
clock-pin slew at TT (limit 60 ps)          16 pins at 81.5 ps          22 pins up to 135.8 ps
macro clock lead (own check)                8 of 11 missed              3 of 11 missed
SLVT share (own check)                      4.45%                       4.09%
utilization at the end (own check)          47.9%                       48.7%
scan shift, 16 chains (own check)           passes                      passes
==========================================  ==========================  ==========================

The worst setup path is again the statistics bypass, now from ``u_stats.match_one_back_8`` to
``u_stats.stat_rdata[254]``. The shift-mode hold misses run from the control-port staging words
into ``u_ctrl_regs.cmd_wdata`` at the fast corner, where both trees carry the tester's clock.

The clock-pin slew miss is new and has not been read yet: the worst pin is
``u_ctrl_regs.cmd_wdata[88]/CLK``, in the control registers' copy branch, not on the control-port
leaf that failed before and was split this time. The free rows beside the two units that the
revisions change stay as before (``u_stats`` 930 um2, 38%; ``u_ctrl_regs`` 3,439 um2, 42%;
``make check-eco-room``).

Not run on this database: the routed-database repair (``make repair``), which would take a full
first iteration of detailed routing again, and the revision's incremental route.

With the pending list brought up to date, ``signoff run --only slack,clocks,electrical`` gives all
three checks OPEN, so the base's whole verdict would be SIGNOFF OPEN.

The revisions were then placed on this routed database (``make eco-place``): step 1 adds 161
cells and step 2 adds 69, none moved, removed or resized. Each step is proved equal to its
synthesized netlist at about 26,950 points by ``eco_diff.py``'s ABC proof (functional mode only),
and the scan shift passes on all 16 chains of step 2. Neither step is routed.

Rebuilt
-------

The whole flow was run again from an empty build folder (``make final`` at commit 4412c33, whose
flow inputs are those of bc01802; 8 threads). Every stage repeated the third pass's own figures
(detailed routing 25,992 violations after the first iteration, 3,790 after the second, 0 at the
end, in 1 h 51 min at 31.9 GB), and ``signoff run signoff/mre_engine.toml -j 4`` on the result
gave the same verdict, SIGNOFF OPEN with 26 checks passed and ``slack``, ``clocks`` and
``electrical`` open on the same pins and figures (setup -3.98 ps, shift hold -3.98 ps on 17
endpoints, slew 320.9 ps, clock-pin slew 135.78 ps on 22 pins). Its ``record`` check found all 18
figures within 2% of ``runs/signoff.csv``. That run took 52 minutes and at most 10.1 GB in one
process.
