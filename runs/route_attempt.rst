Route attempt
=============

The first run past placement, with the RTL of commit 633ed02 (CAM depth 4, the checksum fold
before its retiming) and the scan, clock-tree and stamp scripts that commit e594ea5 holds (8
threads). It reached global routing. Detailed routing was stopped by hand in its second iteration,
after 31 minutes, with 7,118 violations left, because it would not have finished inside the working
time and the RTL was about to change. So this run has no GDS, no DRC count and no extracted timing.

.. image:: images/route_attempt_grt.png
   :width: 600

Stages
------

=============  ========  =============  ============  ==============================================
Stage          Time      Setup WNS      Hold WNS      Notes
=============  ========  =============  ============  ==============================================
synthesis      1:21                                   55,290 cells
floorplan      1:13                                   311.04 by 259.20 um, 45.93% of the L core
placement      9:06      +2.3 ps        -10.5 ps      ideal clocks, 16 chains stitched
clock tree     6:03      -13.5 ps       +4.8 ps       10,354 hold buffers, 51 setup buffers
global route   11:55     -19.0 ps       +4.5 ps       TNS -43.0 ps on 5 endpoints, 974 more hold
                                                      buffers, overflow 0, SLVT 3,423 of 71,083
                                                      cells (4.8%)
routing        stopped                                7,118 violations after 31 minutes
=============  ========  =============  ============  ==============================================

Slacks are ``func`` at the slow corner from the flow's own reports, with placement or global-route
parasitics.

Global route
------------

::

   Layer   Resource   Demand   Usage (%)   Overflow
   M2      1185392    287435     24.25%    0
   M3      1561129    336740     21.57%    0
   M4      1199967    292886     24.41%    0
   M5      1359834    126937      9.33%    0
   M6      1075474    139438     12.97%    0
   M7      1147242     21727      1.89%    0
   Total   7529038   1205163     16.01%    0

Nothing overflowed, and the channel mouths needed no blockage. Total wire length was 811,681 um.

Causes and fixes
----------------

The worst setup endpoints after the tree and after global route were the UDP checksum fold of
``mre_rewriter`` (``udp_partial`` and the store halfwords that take the folded value). The fold was a
16-bit end-around carry add that synthesis built as a ripple of majority gates, followed by the
zero test of the 0xFFFF rule. Commit e594ea5 rewrites it as a prefix adder with the zero test
taken from the operands in parallel. Synthesized alone with the flow's settings, the arrival at the
store fell from 691 to 449 ps and at ``udp_partial`` from 709 to 488 ps. The two versions were
proved equal by yosys induction, and the bench, coverage and mutants pass on the new RTL. Its
layout has not been run yet.

Hold repair added about 11,300 buffers. The clock-tree builder leaves the mean arrivals of the gated
branches spread over 72 ps, and the SRAM clock gates, hung on the tree after it was built, came out
51 to 84 ps ahead of the registers that drive them instead of the intended 30 ps. Those buffers
crowd the channels and are the main reason for the slow detailed route. The next run must balance
the gated branches (inserted delay rather than moved taps) and measure the register mean arrival
again before the gates are hung.

In ``shift`` at the clock tree, paths between the control and core trees missed hold by up to
118 ps at the fast corner, because both trees carry the tester's clock with about 130 ps of
different insertion delay, and removal into the reset synchronizers missed by 55 ps. These need
repair in shift mode or a written exception.

Scan
----

Chains 0 to 14 hold 731 core flip-flops each except chain 14 with 732. Chain 15 holds the 421
control flip-flops, the lockup latch ``scan_lockup_15`` on ``clk_ctrl``, then 310 core flip-flops.
The 12 synchronizer flip-flops are scan cells that shift their own D input and sit in no chain. A
chain of odd length arrives inverted. ``scripts/check_scan_shift.sh`` shifted a pattern through all
16 chains of the netlist after the tree and hold repair (Icarus, cells from the kit's Liberty, 85 s)
and passed, and with ``--break 3`` it failed chain 3 alone. The make targets run it on the final
netlist, which this run did not produce.
