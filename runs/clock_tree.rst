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

Depth of the tree
-----------------

Read on the tree database of the third pass's flow, rebuilt unchanged from a clean checkout (RTL
e594ea5, flow of commit bc01802; ``4_cts.odb``), with ``make check-clock-lead`` at
``MRE_LEAD_STAGE=4_cts``, that is with the flow's placement estimate and the clock wire on M5,
before any routing::

   stage 4_cts, 11288 clk_core registers
   INFO insertion_delay slow mean 479.0 min 436.7 max 518.6 ps
   INFO insertion_delay fast mean 286.3 min 261.2 max 319.6 ps
   INFO tree_depth buffers ahead of the gate: min 5 median 9 max 13 over 10397 registers
   INFO tree_depth delay cells ahead of the gate: min 0 median 2 max 4 over 10397 registers
   INFO tree_depth buffers after the gate: min 2 median 2 max 5 over 10397 registers
   INFO tree_depth buffers of ungated registers: min 14 median 14 max 14 over 891 registers
   INFO gate_arrival slow mean 403.9 min 282.8 max 426.5 ps over 266 clk_core gates
   INFO gate_arrival fast mean 240.4 min 170.2 max 253.9 ps over 266 clk_core gates

Most of the insertion delay lies ahead of the clock gates: nine ``BUFx12`` stages on the median
path, and at least 283 ps at the slow corner to the earliest gate. The stages after a gate add
about 50 ps. Four clock paths traced buffer by buffer on the same database show where the stages
come from:

- The clock port sits on the south edge at (143.2, 0) and the builder's root buffer at the middle
  of the gates' region, (145.4, 89.1): 91 um of wire that the port's driver takes alone.
- The builder treats the 255 clock gates as macro sinks, clusters them in fours over up to 176 um
  (``CTS-0029``), and lays an H-tree over the clusters. A path to a register 29 um from the port,
  ``u_header_store.g_entry[5].head[59]`` at (125.0, 28.9), climbs to the root, turns east to
  (180.6, 86.1) and (209.5, 80.2), and comes back by (185.2, 64.0) and (166.3, 52.1) to its gate:
  about 240 um of tree for a register that sits 30 um from the pin.
- The builder balances the gate tree against the 891 ungated registers with strings of
  ``delaybuf_*`` cells (three in a row on the root's east branch, four next to one leaf), and the
  flow's own chains (``clock_delay_*``, median two a path) then bring each branch up to the latest
  branch mean, 477.4 ps at the slow corner. The ungated registers get 14 stages for the same
  reason.

So a shorter tree has to shorten the latest branch, not only remove balancing cells: the chains
only add delay up to the latest mean. The redesign that this reading points to, not yet built or
run: a trunk from the south-edge pin up the middle of the core with taps at fixed rows; each clock
gate on the nearest tap and placed at the centroid of its own registers; the ungated registers on
leaf buffers off the same taps; the macro gates beside the macro clock pins; and chains only where
a branch measures short of the mean. Its figures would come from the same check at ``4_cts`` and
after routing.

One setting was tried toward that on the same placement, in a scratch folder and up to the
builder's own report only: ``-delay_buffer_derate 0`` and then ``0.01`` added to the tree stage's
``CTS_ARGS``, to leave the latency balancing to the flow's chains. Both runs still reported the
builder's 92 balancing buffers (``CTS-0036 inserted 87 delay buffers`` on ``clk_core``, 5 on
``clk_ctrl``), the same as the base, so that option does not reach them here, and both runs were
stopped there.

Trunk trial
~~~~~~~~~~~

A first trunk was tried on the same placement in a scratch folder, as a tree-stage hook that was
not committed: a ``BUFx12`` at the clock pin, then a binary H-tree of ``BUFx12`` over the box of
the 1,146 ``clk_core`` sinks down to 16 taps, each gate and ungated register on its nearest tap,
and the builder run with ``-clk_nets`` on the taps, the gated nets and ``clk_ctrl`` only. The
flow's own balancing and repairs followed unchanged. It was stopped during the tree stage's timing
repair, because its tree was worse on every figure that the stage had printed:

===================================  ==============  ==============
Figure (tree stage, placement RC)    Builder's tree  Trunk trial
===================================  ==============  ==============
branch spread before balancing       73.6 ps slow    176.3 ps slow
target (latest branch mean)          477.4 ps slow   514.1 ps slow
register mean (stage's own print)    477.4 ps slow   530.4 ps slow
delay cells in the branch chains     630             2,475
macro clock lead                     all positive    7 of 11 negative
===================================  ==============  ==============

The taps carried from 0 to 160 sinks, so the builder's trees below them came out of very
different depth, and the macro gates, hung on the nearest early tap, ended up behind the late
ones. A trunk has to come with taps of even load (sinks shared out by count, not by distance
alone) and with the macro gates on taps of their own, and it is still to be built.

Gate clusters
~~~~~~~~~~~~~

The builder clustered the gates in fours over up to 176 um and reported an average sink wire of
227 um on that tree, so a second trial on the same placement kept the builder and the flow as they
are and only added ``-macro_clustering_max_diameter 40 -macro_clustering_size 10`` to the tree
stage's ``CTS_ARGS`` (scratch folder, tree stage and the clock-lead check at ``4_cts``):

==========================================  ==============  ==============
Figure (tree stage, placement RC)           Builder's tree  Gate clusters
==========================================  ==============  ==============
gate tree path depth (``CTS-0102``)         5               3 to 4
gate tree mean sink wire (``CTS-0101``)     227 um          238 um
branch spread before balancing              73.6 ps slow    150.2 ps slow
target (latest branch mean)                 477.4 ps slow   483.3 ps slow
insertion delay, check (slow mean)          479.0 ps        484.9 ps
buffers ahead of the gate (median)          9               7
delay cells ahead of the gate (median)      2               4
delay cells in the branch chains            630             1,112
macro clock lead misses at ``4_cts``        6 of 11         1 of 11
==========================================  ==============  ==============

Shorter gate trees made some branches earlier but not the latest one, so the chains made up the
difference and the insertion delay did not fall. The macro leads came out better at this stage,
but with nearly twice the delay cells the setting was not taken into the flow.

Gate copies
~~~~~~~~~~~

The branch means before balancing, printed by a probe of the tree stage on the same placement,
showed which branches set the target. The builder reached the clock gates of large branches early
(``u_ctrl_regs.u_copy_gate`` at 245.6 ps slow, ``u_ingress.u_beat_gate`` at 259.2 ps) and the
gates of small ones late (the CAM word gates at 389 to 412 ps), so that their registers met near
470 ps. A large branch took about 155 ps below its gate (``u_ingress.u_beat_gate``: 560 registers,
gate at 259.2 ps, registers at 415.0 ps), a 32-register branch about 80 ps. The latest registers
sat behind small gates that the builder had delayed to meet the large branches.

The third trial copies each clock gate with more than 64 clock pins behind it: the pins are shared
among the copies by location (slices along the longer side of their box, then five rounds of
moves to the nearest centre), each copy takes the gate's clock, enable and test-enable nets, and
each copy and the original are placed at the centroid of their own pins. 30 gates became 110. The
builder, the flow's balancing and its repairs then ran unchanged, up to global routing, in a
scratch folder on 4 threads (the flow's runs use 8, so the placer and router figures are not
exactly those that the flow would give):

==========================================  ==============  ==============
Figure                                      Builder's tree  Gate copies
==========================================  ==============  ==============
builder's balancing buffers (``CTS-0037``)  92              48
branch spread before balancing, slow        73.6 ps         77.9 ps
register mean after balancing, slow/fast    477.4/285.5 ps  422.2/252.5 ps
buffers ahead of the gate (median)          9               7
buffers of ungated registers                14              10
delay cells (tree stage)                    657             882
hold endpoints at the tree stage            7,631           6,971
cells added by the tree stage's repair      7,663           7,067
setup WNS after the tree stage              -14.1 ps        +10.8 ps
hold WNS after the shift-mode repair        +7.5 ps         +10.1 ps
setup WNS at global route                   -17.1 ps        +1.4 ps
hold WNS at global route                    +17.5 ps        +18.0 ps
cells at global route                       69,588          68,501
global-route overflow                       0               0
==========================================  ==============  ==============

Slacks are the flow's own, ``func`` with the scan enable left free, setup at the slow corner and
hold at the fast one, with placement or global-route parasitics. The repair's own count of hold
buffers (``RSZ-0032``) starts again during a long repair, so the table counts cells instead.

The copies take 55 ps off the insertion delay at the slow corner and 33 ps at the fast one, clear
the setup miss at global route (the egress output gate's enable from ``hdr_out_tready`` in the
third pass) and leave about 1,100 fewer cells. The copies are not in the flow yet, and no figure
after global routing comes from them.
