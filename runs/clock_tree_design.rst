Designed core clock tree
========================

Trials of the designed ``clk_core`` tree on the placement of release 1.0 (RTL e594ea5, the flow's
``3_place.odb`` rebuilt from a clean checkout of that release's flow). Each trial ran the tree
stage in a scratch folder on 4 threads, with the flow's settings otherwise as committed; the last
ones went on through the ``shift`` hold step and global routing. The flow's own runs use 8
threads, so placer and router figures are close to, not exactly, what the flow gives. The scripts
are ``flow/scripts/clock_tree_pre.tcl`` (the tree) and ``flow/scripts/clock_tree_post.tcl``
(balancing and macro chains).

Cause
-----

The clock-tree record traced the 457 ps of mean insertion at SS of release 1.0 to the builder: 91
um of wire from the pin to its root, the clock gates clustered as macro sinks under an H-tree, 14
stages for the ungated registers, and small branches delayed to meet large ones. The builder also
puts two levels of buffers below every gate, even below one that drives four registers. Every one
of these sets the latest branch, and the balancing chains then bring every other branch up to it.

Trials
------

=====  ============================================================  ==============  ==============  ======  ==============
Trial  Change                                                        Target SS/FF    Register mean   Delay   Macro lead at
                                                                     (ps)            SS/FF (ps)      cells   FF (ps)
=====  ============================================================  ==============  ==============  ======  ==============
1.0    builder's tree (clock-tree record)                            477.4 / n/m     477.4 / 285.5   657     all positive
t1     trunk of 16 taps by count, copies over 64, builder below      434.6 / 288.2   446.4 / 279.9   3,487   -41.6 to +25.9
       the gates
f1     gated nets finished by the script, taps by span               392.1 / 263.8   404.4 / 256.1   1,881   -53.1 to +33.5
f2     trunk nets no longer split, taps of 16 within 50 um           340.3 / 227.8   347.3 / 223.3   1,161   -99.4 to +6.0
f4     macro taps fed from the trunk's second level                  351.4 / 244.5   367.1 / 235.3   1,422   -34.3 to +31.0
f5     macro trunk at the pin, one feeder halfway                    347.0 / 231.2   354.0 / 226.7   1,184   -27.4 to +25.2
f7     one ``BUFx24`` halfway, driving the gates                     347.0 / 231.2   354.0 / 226.7   1,198   +3.2 to +28.4
f9     copies over 64 registers or 100 um                            345.9 / 229.9   350.5 / 226.4   932     -1.8 to +22.4
f10    macro feeds of ``BUFx6f`` every 75 um, chains for the worse   345.9 / 229.9   350.5 / 226.4   934     +12.6 to +32.0
       corner
=====  ============================================================  ==============  ==============  ======  ==============

Target, register mean, delay cells and the macro leads are the tree stage's own prints, with the
placement estimate and the clock wire on M5. Release 1.0's delay cells are its chains; the builder
added 92 balancing buffers besides. Up to f9 the printed lead was taken against the
latest branch mean; f10 takes it, like the lead check, against the registers that drive each
macro's inputs. Trials f3, f6 and f8 were stopped after the balancing: f3 fed the macro taps from the trunk over up
to 196 um, which loaded it and raised the target to 382.1 ps; f6 put a ``BUFx16f`` every 80 um on
the macro feeds, which made context bank 0 arrive at 339 ps at SS and 246 ps at FF; f8 took taps of 24 within 60 um and nodes
of eight, which raised the target to 355.1 ps, and then stopped on an empty pin list in the new
macro-chain code, which was fixed.

What each step showed:

- With the builder below the gates (t1), a gate of four registers still had two ``BUFx12`` levels
  below it, and a gate's registers spread over a channel took up to 130 ps below the gate. The
  script now finishes every gated net itself: the gate drives up to 24 registers within 40 um
  directly as an ``ICGx4``, or one ``BUFx12`` for each such cluster.
- The slew repair of release 1.0 split 38 of the new trunk's nets (f1), each split adding a stage
  to the far loads, and the target rose by 40 ps. The trunk is laid out whole, so that repair now
  leaves every net that the script made.
- Halving a set at the median splits groups of registers that lie apart, and left clusters of one
  register (f2 had 555 leaf buffers). Sets that are too wide are now cut at their widest gap.
- Copying every gate whose registers span more than 50 um made 244 copies and loaded the enable
  nets, the output gate's with 22 copies (f7: -23.7 ps at the gate enable before repair). At
  64 registers or 100 um there are 141 copies (f9).
- The macro paths carry more wire than the register branches, so they come relatively later at
  FF, where the balancing chains add only 10 ps a stage. Fed from the trunk (f4) they arrived too
  late at both corners; fed from the pin over one stage (f7) they were early at SS and late at
  FF. Repeating the feeds with smaller buffers (f10) made them more like the register branches.

Three more runs on f10's tree were taken up to the tree stage's prints. f11 balanced the branches
by the FF error alone: the spread at FF fell to 11.9 ps, but it rose to 51.9 ps at SS and the hold
buffers stayed at 6,479 and 517, so it was not taken. f12 chose each macro chain as the shortest
that meets the bar at both corners, the rule now in the script; its leads came out equal to
f10's. f13 put a leaf buffer below every gate, also the ones that drive their registers directly,
so that every gated branch has one stage below its gate: the chains fell from 934 to 837 cells,
but the target did not move and the leads of five macros left the bar, so it was not taken.

Tree stage of f10, by the lead check (``scripts/check_clock_lead.tcl`` at ``4_cts``)::

   stage 4_cts, 11288 clk_core registers
   INFO insertion_delay slow mean 352.3 min 325.4 max 383.4 ps
   INFO insertion_delay fast mean 227.3 min 217.3 max 237.9 ps
   INFO tree_depth buffers ahead of the gate: min 5 median 5 max 5 over 10397 registers
   INFO tree_depth delay cells ahead of the gate: min 0 median 2 max 5 over 10397 registers
   INFO tree_depth buffers after the gate: min 0 median 1 max 1 over 10397 registers
   INFO tree_depth buffers of ungated registers: min 6 median 6 max 6 over 891 registers
   FAIL macro_lead u_stats.g_bank[2].u_sram.u_macro slow 49.0 fast 13.8 ps, bar 15 to 45
   FAIL macro_lead u_stats.g_bank[3].u_sram.u_macro slow 41.6 fast 13.0 ps, bar 15 to 45
   macro lead: 11 macros, 2 missed

=========================================  ===============  ===============
Figure (tree stage unless named)           Release 1.0      f10
=========================================  ===============  ===============
mean insertion, check, SS / FF             479.0 / 286.3    352.3 / 227.3
buffers ahead of the gate (median)         9                5
buffers after the gate (median)            2                1
stages of ungated registers                14               6
clock gates on ``clk_core``               266              404
hold buffers, tree stage repair            5,091            6,531
hold buffers, ``shift`` step               720              504
setup WNS after the tree stage             -14.1 ps         +10.3 ps
hold WNS after the tree stage              n/m              +16.2 ps
setup WNS at global route                  -17.1 ps         +10.6 ps
hold WNS at global route                   +17.5 ps         +17.7 ps
hold buffers of the global-route repair    702              546
standard cells at global route             77,675           74,334
standard-cell area at global route (um2)   10,475           10,035
global-route overflow                      0                0
=========================================  ===============  ===============

Release 1.0's insertion and depth figures are from the clock-tree record (its depth reading, with
the same check on the same placement). Its other figures are from a rebuild of release 1.0 from a
clean checkout at commit 0eac91a, made for this record on 8 threads: the tree stage's own prints
(``RSZ-0032`` for hold buffers) and the flow's metrics at global routing (``5_1_grt.json``, whose
standard-cell counts include the tap cells). That rebuild gave -14.1 ps of setup after the tree
stage and -17.1 ps at global route, as in the record.

The sign-off command's ``equiv`` check was run on f10's tree-stage database against the
synthesized netlist (own configuration and output folder, not committed): 6 of 6 items passed in
44 s, so the gate copies are proved.

What failed or was not checked
-------------------------------

- Statistics banks 2 and 3 miss the lead bar at FF by about 2 ps at this stage. Their gates were
  moved about 41 um from the clock pins by the legalizer, since channel C holds no rows above
  y = 86 um, and the long gate-to-pin wire is as slow at FF as at SS (design review, C3).
- The tree and ``shift`` steps together add 7,035 hold buffers against 5,811 in release 1.0, though
  the tree is shorter. The larger spread of the branches at FF (below) is the likely cause, not yet
  traced path by path.
- The balance of the branches is 33.6 ps at SS and 18.4 ps at FF after the chains, against 26.6
  and 13.3 ps in release 1.0 (design review, C1).
- Nothing here is routed. The mean insertion of release 1.0 fell from 479.0 ps at this stage to
  457 ps at sign-off; the designed tree's sign-off figure is still to be measured, and the aim is
  330 ps.
