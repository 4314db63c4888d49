Clock tree balancing
====================

Three runs of the clock-tree stage on the placement of RTL e594ea5 (8 threads), each taken through
global routing. They decided how the tree is finished after the builder: gated branches balanced
by inserted delay, the scan chains regrouped by clock leaf, and a hold repair in ``shift`` mode.

Cause
-----

In the route attempt (RTL 633ed02) hold repair added about 11,300 buffers. The builder places
each clock gate near the top of its own subtree, and the mean register arrivals of the gated
branches came out spread over 67.7 ps at the slow corner and 32.9 ps at the fast one on this
placement::

   clock: clk_core before balancing, branch means spread 67.7 ps slow, 32.9 ps fast
   clock: clk_ctrl before balancing, branch means spread 24.1 ps slow, 18.7 ps fast

The ingress beat register (560 flip-flops) was among the earliest branches and the header store
halves, which it feeds, among the latest, so nearly every path between them needed delay. Moving
gates to other taps of the tree was tried first, on the route attempt's placement. It loaded the
leaf taps, the free registers moved with them, and the spread grew from 71.9 ps to 154.9 ps and
then 274.4 ps in two trials.

Fixes
-----

``flow/scripts/clock_tree_post.tcl`` now delays each gated branch, and the free registers of each
domain as one branch, with a chain of ``BUFx2_ASAP7_75t_L`` cells ahead of its gate until the
branch mean meets the latest branch's at both corners. A stage is 17.4 ps at the slow corner and
9.6 ps at the fast one. The macro clock gates are hung before the branches are balanced and
finished with a chain of their own, and they became ``ICGx8DC_ASAP7_75t_L``, because an ``ICGx2``
drove the 25 fF macro clock pin with 165 ps of slew.

After the first fix, 4,433 of the 5,822 hold buffers sat on scan inputs. Stitched after
placement, a chain passed from one clock leaf to another at 8,928 of its 11,704 links. The chains
are now regrouped by leaf once the tree is built, keeping their flip-flops, which left 2,165 leaf
changes.

The ``shift`` mode report of the first fix showed misses that the functional constraints cannot
show: a scan input to its first flip-flop (-29.2 ps), control inputs (-3.1 ps), and the
synchronizer first stages, which capture a flip-flop of the other tree. The synchronizer inputs
take two ``HB4xp67`` cells, and ``flow/scripts/clock_tree_shift.tcl`` repairs hold with the
``shift`` constraints in a session of its own. It found 55 endpoints and left +15.1 ps.

Results
-------

=============================  =================  =================  =================
Figure                         Route attempt      Balanced           Regrouped
=============================  =================  =================  =================
RTL, scripts                   633ed02            e594ea5, ba80229   e594ea5, 5b45d81
branch spread slow/fast (ps)   72 (slow)          26.6 / 13.3        26.6 / 13.3
hold buffers at the tree       10,354             5,822              2,342
delay cells in chains          0                  504                504
shift hold buffers             none               none               56
setup WNS at global route      -19.0              -5.2               -4.7
setup TNS at global route      -43.0              -5.2               -4.7
hold WNS at global route       +4.5               +4.75              +4.96
hold buffers at global route   974                514                330
instances at global route      n/m                74,626             71,058
standard-cell area (um2)       n/m                10,168             9,811
global-route overflow          0                  0                  0
=============================  =================  =================  =================

Slacks are the flow's own, ``func`` with the scan enable left free, at the slow corner for setup
and the fast corner for hold, with global-route parasitics. The branch spread is the difference
between the earliest and the latest branch mean, so a single small branch can set it.

Macro clock pins led the registers by 31 to 55 ps at the slow corner and 20 to 29 ps at the fast
one. The macro taps are reached over long wires, whose delay does not scale with the corner as
the cells' does, so one chain cannot set both leads to 30 ps.

Global route of the regrouped tree::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1185039        289265           24.41%             0 /  0 /  0
   M3             1561129        348886           22.35%             0 /  0 /  0
   M4             1199967        301470           25.12%             0 /  0 /  0
   M5             1359834        125370            9.22%             0 /  0 /  0
   M6             1075474        144602           13.45%             0 /  0 /  0
   M7             1147242         22240            1.94%             0 /  0 /  0
   Total          7528685       1231833           16.36%             0 /  0 /  0

Not done here: these figures rest on placement and global-route parasitics only. The balanced
tree went on to detailed routing and sign-off in the first full pass.
