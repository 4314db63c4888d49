Hoverla-MRE integration notes
=============================

``mre_engine`` is delivered as one hard block, and the chip places 16 copies of it. Each copy relays
1,024 media streams and has its own clocks, resets, header streams, control port and scan ports.
Nothing is shared between copies. The parser abuts the header input on the west edge, the traffic
manager takes the header output on the east edge, and the northeast notch of the L outline belongs
to the traffic manager's descriptor memory. The function, clocking and floorplan are in the
specification (*Hoverla-MRE specification*), and the ports and registers in the interface document
(*Hoverla-MRE interface*).

Views
-----

Both revisions, the base and the one that carries both functional changes, are handed over as
separate sets of views. The repository's Makefile builds them from a clean checkout.

==============  ============================================================================
View            Contents
==============  ============================================================================
GDS             routed block with the kit's macros, L outline inside the bounding box,
                nothing in the notch
LEF             abstract of the bounding box with signal pins on M4 to M7 and supply pins
                on M9
Liberty         timing model of the block in ``func`` at SS (0.63 V, 100 C) and FF
                (0.77 V, 0 C)
netlist         routed Verilog netlist of ``mre_engine``, with the SRAMs as macro instances
SPEF            parasitics extracted from the routed database
SDC             one file for each mode, ``func`` and ``shift``
pin order       the order and layer of the pins along each edge
==============  ============================================================================

The abstract describes the bounding rectangle and obstructs the notch on every layer (see below),
so the chip floorplan must let the descriptor memory sit inside the block's bounding box in the
notch by its own means.

Hand-off views
--------------

``make handoff`` writes the views of each revision into a folder of its own,
``build/handoff/mre_engine/`` for the base and ``build/handoff/mre_engine_eco/`` for the revision,
neither of which is kept in the repository. The base's views come from the full flow's routed database
(``make repair``) and the revision's from its own routed database (``make eco-route``). The target does not run the flow itself, so a missing result stops it with the name
of the file. The abstract and the timing models are written
from ``6_final.odb`` by OpenROAD, each in a session of its own started through ORFS's ``run``
target, and the session logs are kept in ``logs/`` of each revision's folder.

=========  ============================  ==========================================================
View       File                          How it is made
=========  ============================  ==========================================================
GDS        ``mre_engine.gds``            copy of ``6_final.gds``
netlist    ``mre_engine.v``              copy of ``6_final.v``, which ORFS writes from the routed
                                         database
SPEF       ``mre_engine.spef``           copy of ``6_final.spef``
SDC        ``mre_engine_func.sdc``,      the files in ``flow/constraints/`` with the reference
           ``mre_engine_shift.sdc``      pins of ``6_final.odb`` written out, one session for
                                         each mode (``flow/scripts/handoff_sdc.tcl``)
pin order  ``mre_engine_pin_order.cfg``  copy of ``flow/pin_order.cfg``, the pin order that the
                                         floorplan placed
LEF        ``mre_engine.lef``            ``write_abstract_lef -bloat_occupied_layers`` on
                                         ``6_final.odb`` (``flow/scripts/handoff_lef.tcl``)
Liberty    ``mre_engine_slow.lib``,      ``write_timing_model`` on ``6_final.odb`` with
           ``mre_engine_fast.lib``       ``6_final.spef`` and the ``func`` constraints, one session
                                         for each corner (``flow/scripts/handoff_liberty.tcl``)
=========  ============================  ==========================================================

Each timing model is written with only its own corner's Liberty loaded, which is the kit's LVT and
SLVT cells at SS or FF and the two SRAM views. With both corners in one session the fast model
would take the slow clock-to-output times. The constraints are read as in sign-off, with the clock
tree taken as built, the clocks propagated and ``scan_en`` and ``test_mode`` held at 0. Their
driving cells are left out, because ``write_timing_model`` adds the driving cell's delay at the
clock ports to every arc. On the clock-tree database that moved the arcs by 28 ps on average and
by 35 ps at most at SS. ``write_timing_model`` also sets the port delays, loads and derates aside,
so the models carry no OCV and no SRAM derate, and the chip applies its own. The insertion delays
of ``clk_core`` and ``clk_ctrl`` are in the models as minimum and maximum clock-tree paths. Only
``func`` is modeled. ``scan_en``, ``test_mode`` and the ignored ``ctrl_addr[1:0]`` have no arcs,
and the resets and ``scan_in`` have setup arcs only, from their maximum-delay bounds.

The kit's technology LEF has no overlap layer, so the abstract describes the bounding rectangle.
Each occupied layer, from the threshold-voltage layers to Pad, carries one obstruction over the
whole rectangle, and the notch is therefore obstructed on every layer. The chip floorplan must
make room for the descriptor memory in the notch by its own means.

``make handoff`` in the release run of 1.2 (commit e398720), on 3 threads a session, gave the
following views for both revisions. The counts are the same for both revisions; the
GDS sizes differ. The models have 16 clock-to-output arcs fewer than release 1.0's (627), as many
as the ``scan_out`` ports, which have no arc in these models since they are held at 0 while
``test_mode`` is 0.

=======================================  ========================================
Item                                     both revisions, release 1.2
=======================================  ========================================
GDS                                      101 MB (base), 102 MB (revision)
LEF pins                                 1,261 signal pins (M4 and M6 on the west
                                         and east edges, M5 and M7 on the south
                                         edge), ``VDD`` and ``VSS`` on M9
LEF obstructions                         14, each over the whole rectangle
Liberty arcs, each corner                1,854 (611 clock to output, 629 setup,
                                         610 hold, 4 clock-tree paths)
=======================================  ========================================

Constraints
-----------

The two SDC files, ``mre_engine_func.sdc`` and ``mre_engine_shift.sdc``, stand alone. They hold the
clocks, uncertainties, port delays, driving cells, loads, case analysis, derates and every
exception of the files in ``flow/constraints/`` with its comment, and they name no path on the
build machine and no environment variable. Each begins with a comment line that says it is
generated and by which script. The clocks are propagated, and ``set_propagated_clock [all_clocks]``
follows their definitions. In ``func`` the case analysis holds ``scan_en`` and ``test_mode`` at 0,
as in sign-off.

Each port delay counts from the clock pin of one register of its clock, named in the file with
``-clock CLOCK -reference_pin [get_pins ...]``. That pin is the register clock pin whose arrival is
nearest the mean arrival of the clock at SS, TT and FF together, so the budgets hold at every
corner. A single delay number per port could not, because the mean insertion delay of ``clk_core``
differs by about 120 ps between SS and FF (see Results). The pin is taken from each revision's own
routed database, and the two revisions can name different pins.

======  ====================================================  ==============================================
Mode    Ports                                                 Timed against
======  ====================================================  ==============================================
func    ``hdr_in_*`` and ``hdr_out_*``, both directions       ``clk_core`` at the register clock pin nearest
                                                              the mean arrival of ``clk_core``
func    ``ctrl_req``, ``ctrl_write``, ``ctrl_addr``,          ``clk_ctrl`` at the register clock pin nearest
        ``ctrl_wdata``, ``ctrl_ack``, ``ctrl_rdata``          the mean arrival of ``clk_ctrl``
func    ``scan_in``, ``rst_core_n``, ``rst_ctrl_n``           no clock, 943 ps maximum delay without clock
                                                              latency, and no hold check
func    ``scan_out``                                          none: held at 0 while ``test_mode`` is 0
shift   ``scan_in``, ``scan_out`` and the header and          ``clk_test`` at the register clock pin nearest
        control ports                                         the mean arrival of ``clk_test``
shift   ``rst_core_n``, ``rst_ctrl_n``                        no clock, 943 ps maximum delay without clock
                                                              latency, and no hold check
======  ====================================================  ==============================================

The files are written by ``flow/scripts/handoff_sdc.tcl`` in an OpenROAD session that loads
``6_final.odb``, the kit's Liberty at SS, TT and FF and ``6_final.spef`` at each of them. The
session sources the flow's SDC as sign-off does, with the clock tree taken as built and
``MRE_SCAN_FREE`` unset, and the sign-off tool's SDC helper (``at_mean_arrival``) picks each
reference pin. The hand-off text is then the flow's own text, with the helper's ``source`` line
removed, each reference written out as its pin and the functional branch kept without its
condition. The session log (``logs/handoff_sdc_MODE.log``) gives the arrival of each reference pin
and the mean arrival of its clock at each corner. Sign-off loads one corner in each session, and
its helper then takes the register nearest the mean at that corner alone, so the log also names
that register and its distance from the mean.

``make check-handoff-sdc`` reads every hand-off SDC of both revisions in a plain OpenSTA session
(``sta``) with the revision's hand-off netlist and SPEF and the kit's NLDM Liberty in the flow's
flavours (LVT and SLVT) with the two SRAM views, which are typical only. Each mode and corner
(SS, TT and FF) has a session of its own, with the clocks propagated. A session fails if a file is
missing, if the SDC sources a file, reads the environment or names a path on the machine, if
reading it gives an error or a warning (such as a name that matches nothing), or if
``check_setup`` reports an unconstrained endpoint, an unclocked register, a generated clock
problem, multiple clocks or a loop. Each session prints the worst setup and hold slack. The check
reads the hand-off folder as it is and builds nothing. ``make check-handoff-sdc-bad`` shows that
the flow's own files fail, and that a copy of the functional file fails with a reference pin that
the netlist lacks and with the header outputs' or inputs' delays removed.

Two properties of the kit and of OpenSTA affect any session that reads these files.

* The kit's clock gates condition their falling ``CLK`` to ``GCLK`` arc on
  ``(ENA) + (!ENA * SE)``. In ``shift``, where ``scan_en`` holds ``SE`` at 1, the condition is always
  true, so OpenSTA disables the gate's default arc, no rising edge passes any clock gate and every
  gated register is unclocked. The check and the generator therefore read the kit's sequential
  libraries from copies without that condition (``flow/scripts/clock_gate_liberty.tcl``), and chip
  integration must mend its own copies in the same way to time ``shift``.
* ``check_setup`` lists some scan flip-flop inputs that ``scan_en`` deselects in the mode. In
  ``func`` these are the ``SI`` pins at the head of the chains, which see only ``scan_in`` with its
  maximum delay and no clock. In ``shift`` they are the ``D`` pins that take SRAM read data directly,
  because OpenSTA holds the output of each SRAM clock gate at 0 while ``ENA`` is 0, although ``SE``
  at 1 opens the gate. The check accepts a listed endpoint only where it is the ``D`` or ``SI`` pin
  of a scan flip-flop whose ``SE`` the case analysis holds at the value that deselects it, prints it
  with that note, and fails on any other.

Revisions
---------

The revision ``mre_engine_eco`` has the pins, pin order, outline and clocks of the base, and its top
module is also named ``mre_engine``. Two things differ for the host. Jitter and last transit in the
statistics rows stop changing for packets that repeat the last RTP timestamp of their stream, so
software that reports jitter must know which revision it reads. A source-change flag with the
stream index of its first cause is added at ``0x0080``, write-one-to-clear, and reads 0 in the base.
Its offset awaits the host interface's interrupt map, and until that map is fixed the block has no
interrupt output and the host polls the register. Both are specified in the interface document
(sections *Statistics* and *Source-change flag*).

Size
----

The outline is fixed by the floorplan and is the same in both revisions. The measured outline
below is read from the routed database of release 1.2, and the cell counts are given under Results.

==================  ===================================================  ============================
Item                Estimate before the first synthesis                  Measured
==================  ===================================================  ============================
die                 \                                                    311.04 um by 259.20 um,
                                                                         80,622 um\ :sup:`2`
core box            303.8 um by 253.1 um                                 306.72 um by 254.88 um,
                                                                         2.16 um inside the die
notch               0.4 W by 0.45 H at the northeast corner              from (186.624, 142.56) to the
                    (121.5 um by 113.9 um)                               northeast corner, 124.416 um
                                                                         by 116.64 um
cells               about 50,000                                         see Results
macros              eleven, 21,003 um\ :sup:`2`                          \
==================  ===================================================  ============================

Ports
-----

==============  ================================================================  =====
Edge            Ports                                                             Pins
==============  ================================================================  =====
west            ``hdr_in_tdata[511:0]``, ``hdr_in_tuser[47:0]``,                  562
(lower arm)     ``hdr_in_tvalid``, ``hdr_in_tready``
east            ``hdr_out_tdata[511:0]``, ``hdr_out_tuser[63:0]``,                578
(lower arm)     ``hdr_out_tvalid``, ``hdr_out_tready``
south           ``ctrl_req``, ``ctrl_write``, ``ctrl_addr[15:0]``,                121
                ``ctrl_wdata[31:0]``, ``ctrl_ack``, ``ctrl_rdata[31:0]``,
                ``clk_core``, ``clk_ctrl``, ``rst_core_n``, ``rst_ctrl_n``,
                ``scan_en``, ``test_mode``, ``scan_in[15:0]``,
                ``scan_out[15:0]``
north, notch    none                                                              0
==============  ================================================================  =====

The header input pins sit in the lower 85 um of the west edge, below the macros of the west arm,
and the header output pins within the 139 um east edge of the lower arm. The exact positions are in
the pin order file. The port budgets, drivers and loads are those of the specification, section
*Timing targets*. They assume that the parser and the traffic manager abut the block, so the chip
must keep the wires at these edges short.

Clocks and resets
-----------------

=================  ============================  ============================================
Port               Functional mode               Note
=================  ============================  ============================================
``clk_core``       1.06 GHz                      enters on the south edge at x = 143.2 um,
                                                 below the centroid of the cells
``clk_ctrl``       250 MHz, asynchronous to      enters on the south edge at x = 193.9 um,
                   ``clk_core``                  beside the control port
=================  ============================  ============================================

Each clock port takes its clock directly, with no divided clock at the boundary. In ``shift`` both
ports carry the tester's 100 MHz clock. The block's clock insertion delays are in its Liberty
model.

The two resets are active low, asynchronous and independent. They need no order and may overlap in
any way. Their minimum length and the cycle counts of their effect are given in the interface
document, section *Resets*.

================  ==========================================================================
Reset alone       Effect
================  ==========================================================================
``rst_core_n``    Headers inside the engine are lost, ``hdr_in_tready`` and ``hdr_out_tvalid``
                  go low, and after the release the engine zeroes every table (512 core
                  cycles) before it accepts headers again. Relay entries, media-clock
                  increments, counters and the time base are cleared. The control port keeps
                  answering its local registers, and core accesses wait. The host must rewrite
                  the tables.
``rst_ctrl_n``    The control port returns to idle with ``ctrl_ack`` low and ``ctrl_rdata`` 0.
                  The staging words and command keep their values, and a core access in flight
                  is executed at most once, so the host repeats it. Headers flow on unaffected.
================  ==========================================================================

The arrival time on ``hdr_in_tuser`` must count ``clk_core`` cycles on the same time base as the
engine, which restarts with each engine's core reset (interface document, section *Media clocks*).
After a core reset of one copy alone, the chip's arrival stamps and that copy's time base differ.
The media-clock arrivals of that copy then carry an offset, which appears as one step in the jitter
of streams that were running. The chip should restart the stamp counter for that copy with its
reset where this matters.

Scan
----

Each copy has 16 chains, ``scan_in[i]`` to ``scan_out[i]``, shifted at 100 MHz with ``scan_en`` and
``test_mode`` at 1. In functional mode both must be tied or driven to 0, and each ``scan_out`` then
reads 0, since it is gated with ``test_mode`` behind the chain's last flip-flop. Chains 0 to 14 hold the core
domain, and chain 15 holds the control domain followed by core flip-flops behind a lockup latch.
Every chain inverts at each flip-flop, because the kit's scan flip-flops have only a QN output, so
the pattern tools must use the chain's polarity from its length. In the base, chains hold 731 or
732 flip-flops, and chain 15 has the lockup latch as well. The revision's 12 new flip-flops join the
existing chains nearest them, which then hold 731 to 739, and the shift simulation passes on all 16
chains of the revision's final netlist. The SRAMs are held idle while shifting, and the block has
no memory test logic of its own.

The synchronizer flip-flops below are on no chain, in both revisions. The first two stages of each
reset synchronizer are plain flip-flops with an asynchronous clear. The other 12 are scan
flip-flops whose scan input is connected to their own D input, so no chain controls or observes
them.

==============================  ============  =================================  ======================
Instance                        Clock         Scan flip-flops off the chains     Plain flip-flops
==============================  ============  =================================  ======================
``u_core_reset_sync``           ``clk_core``  ``assert_stage[1:0]``              ``release_stage[1:0]``
``u_ctrl_reset_sync``           ``clk_ctrl``  ``assert_stage[1:0]``              ``release_stage[1:0]``
``u_core_reset_ctrl_sync``      ``clk_ctrl``  ``assert_stage[1:0]``              ``release_stage[1:0]``
``u_ctrl_regs.u_request_sync``  ``clk_core``  ``first_stage``, ``second_stage``  \
``u_ctrl_port.u_ready_sync``    ``clk_ctrl``  ``first_stage``, ``second_stage``  \
``u_ctrl_port.u_xack_sync``     ``clk_ctrl``  ``first_stage``, ``second_stage``  \
==============================  ============  =================================  ======================

Power
-----

``VDD`` and ``VSS`` are pins on the block's M9 straps, and the chip grid connects to them. The
block's static IR-drop limit of 3% per rail is measured from those pins, so the drop in the chip
grid down to the pins adds to it and must come out of the chip's own budget. Signals use M1 to M7
only, and M8 and M9 carry the block's power grid.

The power on the workload and the static IR drop of both revisions are given under Results. Both
are estimates, because they rest on the SRAM power estimate (see Estimates).

Estimates
---------

Several figures rest on views that are not final, and they are marked as estimates wherever they
are reported.

===========================  ===============================================================
Item                         Basis
===========================  ===============================================================
SRAM timing                  The kit's macro views are typical only (218 ps clock to output,
                             50 ps setup and hold) and are used unchanged at SS and FF, so
                             every path into or out of a macro is an estimate at both corners.
SRAM power                   Each SRAM is taken at its Liberty power plus 1.5 mW, an estimate
                             for full rate, and the IR-drop figure rests on it.
SRAM layout                  The macros are the kit's abstract views, so their interiors are
                             not covered by DRC or LVS beyond what a stock block shows.
activity                     The power figure uses the bench's workload run, which carries no
                             control traffic.
===========================  ===============================================================

Results
-------

Release 1.2 is commit e398720. The figures below are from ``make signoff
SIGNOFF_RUN_ARGS=--record`` at that commit in a fresh clone with an empty build folder, and from
the project's own checks in the same run; they are in ``runs/signoff.csv``. The base is signed off
(SIGNOFF PASS, 27 checks passed, all 11 own checks pass). The revision is not: sign-off gives
SIGNOFF OPEN, with every check passed but ``equiv``, which leaves 4 registers of the key banks' CRC
hash undecided because its SAT runs stop at a fixed conflict limit, a ``tool:`` row in
``signoff/pending``. The project's own next-state proof (``make check-register-equiv``) proves
those four equal, and all 12 own checks of the revision pass. The revision's setup margin comes
from 8 threshold-voltage swaps made on its routed database after its repair, with no wire changed.

=====================================  ============================================  ============================================
Figure                                 Base ``mre_engine``                           Revision ``mre_engine_eco``
=====================================  ============================================  ============================================
verdict                                SIGNOFF PASS                                  SIGNOFF OPEN (``equiv``, ``tool:`` row)
setup WNS, ``func``, SS                +14.7 ps                                      +15.5 ps
hold WNS, ``func``, SS, TT and FF      +22.7, +19.7 and +9.2 ps                      +19.2, +18.7 and +12.0 ps
setup WNS, ``shift``, SS               +149.6 ps                                     +145.5 ps
hold WNS, ``shift``, SS, TT and FF     +18.5, +19.7 and +6.7 ps                      +13.6, +20.7 and +12.0 ps
clock insertion delay, ``clk_core``    mean 353.4 ps at SS, 231.3 ps at FF           mean 353.0 ps at SS, 230.9 ps at FF
clock-pin slew at TT                   45.1 ps (limit 60 ps)                         57.4 ps
port-register skew, ``clk_core``, SS   20.4 ps (limit 47.2 ps)                       20.2 ps
cell count and SLVT share              67,111 cells, 3.45% SLVT                      67,366 cells, 3.48% SLVT
utilization of the L                   45.9% at the start, 48.2% at the end          45.9% at the start, 48.2% at the end
power, and outside the SRAMs           26.76 mW (estimate), 7.473 mW                 26.79 mW (estimate), 7.506 mW
throughput and latency (bench)         530.2 Mpps, 13 cycles                         530.2 Mpps, 13 cycles
DRC, LVS, IR drop                      pass, pass, 0.87% (estimate)                  pass, pass, 0.87% (estimate)
=====================================  ============================================  ============================================

``signoff run --release`` on the base passed the release bars on a rebuild of the release 1.2
databases from commit 5d2a250 (29 checks passed, figures equal to ``runs/signoff.csv``). Not run:
``signoff run --release`` on the revision, since a row is pending, and any timing of the block inside the chip (the block is one flat level with no hierarchy of its own to time). Release
1.0 (commit 32fc53f) had a mean ``clk_core`` insertion of 457.1 ps at SS and 275.2 ps at FF, and
+0.3 ps of setup on the base.
