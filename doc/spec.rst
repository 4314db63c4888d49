Hoverla-MRE specification
=========================

Hoverla-MRE is the RTP media-relay pinhole engine of the session border controller. It takes the
first 64 bytes of a frame as one 512-bit beat, finds the stream that the frame belongs to among
1,024 pinholes, checks its source, SSRC and sequence, counts it, rewrites its addresses, ports and
checksums, and sends it on with a forward, drop or punt verdict. One header can enter every second
cycle of the 1.06 GHz core clock. The tables live in eleven single-port SRAM macros of the ASAP7
kit, and the host fills them through a request and acknowledge port on its own 250 MHz clock.

The engine is one hardened level, ``mre_engine``, built flat with OpenROAD-flow-scripts and the
project's own floorplan, power-grid, clock and repair scripts. Because there is no lower level, no
timing budget is split between levels and there is no hierarchy to time flat. The chip places 16
copies of the engine. What is seen at the ports and registers is given in the interface document
(*Hoverla-MRE interface*), which this specification follows and does not repeat.

Function and data flow
----------------------

A header is written once, at the edge that accepts it, into an entry of the header store, and stays
there until it leaves. The pipeline carries only the fields that the parser extracts, the row
indexes and the results. The rewriter writes the halfwords that it changes (bytes 8 to 51 hold
every field that a rewrite can touch) and the verdict word back into the entry, and the egress reads
the oldest finished entry into the output register.

The lookup runs in two steps. The relay-address CAM turns the destination address into a 4-bit
relay index, and CRC-32C of the relay index and UDP destination port gives one row in each of the
two key banks. Eight ways are compared, and the hit gives the 10-bit stream index. The CAM holds
four entries (parameter ``CAM_DEPTH``, 4 to 16). The first synthesis counted 55,290 cells at depth 4,
57,444 at 8 and 63,527 at 16 (run record *CAM depth trial*), and 4 is nearest the planned 50,000.
The index field stays 4 bits wide, so a later depth up to 16 changes no table format. The stream index
then selects the context row, its peer's row (stream index XOR 0x200, always in another context
bank), two rows of the shared address table and the statistics row.

=====================  =======  =================================================================
Unit                   Domain   Function
=====================  =======  =================================================================
``mre_ingress``        core     input register, slot planning, ``hdr_in_tready``, initialization
                                sweep
``mre_parser``         core     IPv4, IPv6, UDP and RTP field extraction and form check
``mre_relay_cam``      core     relay-address entries and destination compare
``mre_key_hash``       core     CRC-32C key hash, rows registered at the key bank pins
``mre_key_lookup``     core     two key banks, eight-way compare, stream index
``mre_context``        core     four context banks, own and peer rows, latch write and bypass
``mre_address_table``  core     shared address macro, remote and peer address reads
``mre_media_clock``    core     time base, eight media clocks, arrival in media-clock units
``mre_stats``          core     four statistics banks, read-modify-write loop and bypass
``mre_validator``      core     source and SSRC checks, reason and verdict
``mre_rewriter``       core     address and port rewrite, incremental checksums
``mre_header_store``   core     eight header entries, patched fields, output queue
``mre_egress``         core     output register and ``hdr_out`` handshake
``mre_ctrl_regs``      core     core side of the crossing, core registers, command execution
``mre_ctrl_port``      control  port registers, local registers, staging words, command register
=====================  =======  =================================================================

SRAMs, clock gates and synchronizers are used only through the wrappers ``mre_sram_256x128``,
``mre_sram_256x256``, ``mre_clock_gate``, ``mre_sync`` and ``mre_reset_sync``.

Clocks, resets and modes
------------------------

==============  =================  =====================================================
Clock           Period             Contents
==============  =================  =====================================================
``clk_core``    943 ps (1.06 GHz)  the datapath, all eleven macros, core registers and
                                   the core side of the crossing
``clk_ctrl``    4.0 ns (250 MHz)   the control port, staging words, command register and
                                   the control side of the crossing
==============  =================  =====================================================

The two clocks are asynchronous. Only the request and acknowledge levels, the core reset and the
core-ready flag pass between them through synchronizers, and only the held data words described
under *Control crossing* pass without one.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Each reset port feeds an ``mre_reset_sync`` in the domain that it resets. Two flip-flops with an
asynchronous clear capture the assertion and synchronize the release. Two more plain flip-flops
follow them, so the domain reset both asserts and releases on a clock edge, every flip-flop of the
domain enters and leaves reset in the same cycle, and the reset network is timed like any other
path. Every register behind it uses a synchronous reset, since ASAP7 has no scan flip-flop with an
asynchronous one.

The domain reset is asserted from the second clock edge after the port falls, so the first
registers are cleared on the third. It is released at the fourth edge after the port rises, or at
the fifth when the rise lands in the recovery window of the first stage. Even a glitch on the port
holds the domain reset for at least two cycles, because the plain stages copy the cleared first
stage for two edges.

There are three instances: ``rst_core_n`` in the core domain, ``rst_ctrl_n`` in the control domain,
and ``rst_core_n`` again in the control domain. The third one keeps core accesses waiting and
blocks the capture of a core acknowledge while the core is in reset. In test mode each synchronizer
output follows its port directly.

Clock gates in reset
~~~~~~~~~~~~~~~~~~~~

Registers are grouped behind ``mre_clock_gate`` cells by enable. While a domain is in reset, the
gates of its ordinary registers are forced on so that the synchronous reset reaches them. The gates
of the crossing registers are held off instead, because the other domain may be copying them at
that moment.

==========================================  ========  ===================================
Registers                                   Domain    Gate during own domain's reset
==========================================  ========  ===================================
staging words, command register             control   held off
core copy of the access and staging words,  core      held off
core result register
every other gated register                  either    forced on
==========================================  ========  ===================================

The crossing registers have no reset. The core's request-rise detector does have one, so a
request that is still high when the core leaves reset is seen as new and executed once the core
is ready.

Reset length
~~~~~~~~~~~~

The minimum reset length in the interface document (section *Resets*) covers the longest thing that
a reset must clear, which is the crossing after a control reset. An access that the control side
raised just before the reset took effect must have finished in the core, and its acknowledge must
have fallen, before the control side samples the acknowledge for its next access. From the fall of
``rst_ctrl_n`` the control side can still raise a request on the first two edges (8 ns). The core
acknowledges within the copy, slot and execution steps of the bound under *Control crossing*
(19.8 ns) and, since the request has already fallen, lowers its acknowledge one core cycle later,
about 29 ns after the fall. After a reset of the minimum length (24 ns) the control domain leaves
reset on the fourth edge after the rise, 36 ns or more after the fall, and its synchronizer samples
the acknowledge for a new access no earlier than that edge. About 7 ns of margin remain. Every
core pipeline stage is cleared by one edge of the synchronous reset, so the core reset needs no
more than this.

Modes
~~~~~

==========  ===========  =============  ==================================================
Mode        ``scan_en``  ``test_mode``  Clocks
==========  ===========  =============  ==================================================
``func``    0            0              ``clk_core`` 1.06 GHz, ``clk_ctrl`` 250 MHz
``shift``   1            1              both ports carry the tester's 100 MHz clock
==========  ===========  =============  ==================================================

In ``shift`` every clock gate is enabled through its test input and the reset synchronizers are
bypassed. The macros stay idle, as described under *Scan*.

Memories
--------

==================  ======  ======================  ==================  =======================
Table               Macros  Macro                   Row                 Bank
==================  ======  ======================  ==================  =======================
key banks 0 and 1   2       ``fakeram_256x128``     hash ``[7:0]``,     one macro each
                                                    hash ``[15:8]``
context             4       ``fakeram_256x128``     stream ``[7:0]``    stream ``[9:8]``
shared addresses    1       ``fakeram_256x128``     address pointer     \
statistics          4       ``fakeram7_256x256``    stream ``[7:0]``    stream ``[9:8]``
==================  ======  ======================  ==================  =======================

The word layouts are in the interface document (sections *Lookup*, *Streams* and *Statistics*).
Read data is valid only in the cycle after the read edge and is registered then. The macros have
no write mask, so every write stores a whole row, and a change of one field is a read-modify-write.
Each wrapper gates its macro's clock with the chip enable, so a macro draws clock power only on the
edges where it is used.

Slot schedule
~~~~~~~~~~~~~

The core works in two-cycle slots. A slot carries one header, one control command, one
initialization row, or nothing. Edges are counted from edge 0 of the slot, which for a header is
the edge that accepts it.

=================  ===============================  ========================  ==============
Macro              Header slot                      Command slot (own table)  Initialization
=================  ===============================  ========================  ==============
key banks          read 3                           read 3 or write 2         write 2
context banks      read 5 (own and peer row),       read 5, and write 10      write 10
                   write 10 (own and peer row)      for a write
                   when the header latches
shared addresses   read 7 (remote), read 8 (peer)   read 7 or write 8         write 8
statistics banks   read 7, write 12 when the key    read 7 or write 12        write 12
                   lookup hit and the header is
                   not punted
=================  ===============================  ========================  ==============

Because slots are two cycles apart, every read falls on an odd edge and every write on an even
one. The exception is the peer-address read on edge 8. It never meets a write, because only
command and initialization slots write the address table and those slots carry no header, and
the two reads of consecutive headers take edges 7 and 8, then 9 and 10.

A context write command, with or without the keep-latched bit, also reads its row on edge 5 and
writes on edge 10, so it passes through the latch bypass like a header. A context read also goes
through that bypass. A statistics read takes edge 7 with the statistics bypass, and a statistics
write enters the bypass as the slot's result and is written on edge 12. This is how a command is
ordered with headers by its slot.

Initialization
~~~~~~~~~~~~~~

Reset leaves the macro contents undefined. When the core reset is released, ``mre_ingress`` runs
256 initialization slots, and slot *r* writes zeros into row *r* of all eleven macros on the edges
in the table above. The bypasses treat an initialization row as a write of row *r* in every bank.
The sweep takes 512 cycles, and the core is ready after its last slot. Headers and core accesses
wait until then.

Pipeline
--------

Edges are counted from the input transfer (edge 0).

====  ==========================  ======================================================================
Edge  Unit                        Action
====  ==========================  ======================================================================
0     ``mre_ingress``             header registered in the beat register
1     ``mre_parser``,             fields extracted, destination compared with the CAM, checksum partial
      ``mre_relay_cam``           sums started
2     ``mre_key_hash``,           key-bank rows registered at the macro pins, header written into its
      ``mre_header_store``        store entry
3     ``mre_key_lookup``          both key banks read
4     ``mre_key_lookup``          eight way hits registered, the way select drives the context pins
5     ``mre_context``             own and peer context rows read, stream index registered
6     ``mre_context``,            context registered after the latch bypass, SSRC compared, statistics
      ``mre_stats``,              row and media-clock sample registered
      ``mre_media_clock``
7     ``mre_address_table``,      remote address and statistics row read
      ``mre_stats``
8     ``mre_address_table``       peer address read
6-9   ``mre_media_clock``         arrival in media-clock units (clock select and age, multiply, subtract)
9     ``mre_stats``               statistics class registered
8-10  ``mre_stats``               sequence, probation, transit and jitter update
10    ``mre_context``,            latch written (own and peer row), sequence result registered
      ``mre_stats``
11    ``mre_validator``,          verdict registered, rewrite and checksums finished and written into
      ``mre_rewriter``            the entry
12    ``mre_stats``,              statistics written, header presented on ``hdr_out``
      ``mre_egress``
13    ``mre_egress``              header transferred with ``hdr_out_tready`` high
====  ==========================  ======================================================================

The statistics class of edge 9 tells the update which of the interface document's cases applies
(row unchanged for a punt, drop count only, or the sequence check).

Latency
~~~~~~~

The output register is loaded on edge 12, so ``hdr_out_tvalid`` is high in the cycle before edge
13, and with ``hdr_out_tready`` high the transfer is on edge 13. Latency counted from transfer to
transfer is therefore 13 cycles against the limit of 14 given under *Timing targets*. A stage added
anywhere must be paid for by removing one.

Throughput
~~~~~~~~~~

One header per two-cycle slot gives 1.06 GHz / 2 = 530 Mpps. A minimum Ethernet frame occupies 84
bytes of line time (64 bytes, 8 of preamble and 12 of inter-frame gap), so one 100GbE port carries
100 Gb/s / 672 bit = 148.8 Mpps and two ports 297.6 Mpps. The engine thus drops a media flood at
line rate.

A control command takes one slot away from headers. A host transfer to a core register passes the
``ctrl_req`` port register when the request rises and again when it falls (2 control cycles), the
acknowledge synchronizer and the ``ctrl_ack`` register when the core answers (3), and the
``ctrl_ack`` register again when it falls (1). The host needs at least one edge to answer each edge
of ``ctrl_ack`` (2). A round trip therefore lasts at least 8 control cycles, or 32 ns,
which is 16.96 slots. One command per round trip costs at most 1 / 16.96 = 5.9% of the slots and
leaves 530 x (1 - 0.059) = 499 Mpps for headers, well above the 298 Mpps of two ports.

Statistics loop
~~~~~~~~~~~~~~~

A statistics row is read on edge 7 and written on edge 12 of its slot, and the update that produces
it runs from edge 8 to edge 10. Between the read and the write five edges pass, so the rows of the
slots 2 and 4 cycles ahead are still unwritten when a slot reads, while the slot 6 cycles ahead
wrote on this slot's edge 6. Every read therefore has at most two pending writes, and the bypass
holds two:

- The slot 4 cycles ahead registered its result on this slot's edge 6 and writes it on edge 8. Its
  result replaces the read data on edge 8.
- The slot 2 cycles ahead registers its result on this slot's edge 8. Its result replaces the row
  in the first cycle of the update.

The update of one slot starts on edge 8 exactly when the update of the slot ahead delivers its
result, so the read-modify-write loop closes in two cycles, which is one slot. The loop-carried
fields are the sequence state (highest, cycles, base, bad, probation, seen), the counts, last
transit, last RTP timestamp and jitter. The transit difference of a header depends only on the
previous transit, which the slot ahead computes from its own arrival and timestamp without waiting
for its jitter, so only the jitter sum ``jitter + |D| - ((jitter + 8) >> 4)`` is in the critical
loop. A bypass match compares the full stream index, except that an initialization row matches its
row in every bank.

The base updates jitter and last transit for every header that runs the sequence check. In the
revision that update also depends on a compare of the timestamp with the last RTP timestamp of the
bypassed row, which is registered on edge 9 and so stays out of the loop path (section *Statistics
change*).

Latch bypass
~~~~~~~~~~~~

The context rows are read on edge 5 and a latch writes them on edge 10, so here too the slots 2 and
4 cycles ahead may have writes pending, and the bypass holds two. A pending write carries both the
row that latched and its peer row, and it is matched against both rows of the reading slot, so a
latch in one leg is seen by the next header of either leg.

The slot 4 cycles ahead has registered its latch on edge 8 of its own slot, so its write is taken
from the write registers. The slot 2 cycles ahead forms its latch condition in the cycle before its
edge 8, from the remote address read on its edge 7, and that is the same cycle in which the reading
slot registers its context on edge 6. The path from the address macro output through the 128-bit
source compare and the latch condition into the context register of the next slot is therefore one
of the critical paths of the design. The macro's clock-to-output time (218 ps in its typical
view) is the largest single term of that path.

Header store and output queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The header store holds eight entries and is also the output queue. An entry is taken by the input
transfer on edge 0 and given back by the output transfer on edge 13, while the header waits in the
output register. The occupancy count sees the transfer through the registered copy of
``hdr_out_tready`` on edge 14, and ``hdr_in_tready``, a register loaded from the count, can open a
transfer on edge 15 at the earliest. An entry therefore turns over every 15 cycles at best, so one
header every two cycles needs 7.5 entries. Eight entries sustain the full rate, and seven would
limit it to 7 headers per 15 cycles (495 Mpps). Because ``mre_ingress`` accepts a header only when
an entry is free, the pipeline never stalls and backpressure reaches the input as a low
``hdr_in_tready``.

Output handshake
~~~~~~~~~~~~~~~~

``hdr_out_tready`` is the one input that is not registered first. AXI4-Stream needs the handshake in
the cycle in which ``tready`` is seen, so the port drives the clock-gate enables of the output
register and the queue read pointer directly. The traffic manager takes 420 ps of the cycle, and
with 30 ps of uncertainty the path from the east-edge pin to those enables has 943 - 420 - 30 =
493 ps. The gate enables and the read pointer are placed beside the east pins to keep it short. A
registered copy of ``hdr_out_tready`` feeds the occupancy count.

Control crossing
----------------

``mre_ctrl_port`` registers ``ctrl_req``, ``ctrl_write``, ``ctrl_addr`` and ``ctrl_wdata`` at the
port and answers local registers itself. For a core register it loads the access (and the command
register, for the table command) and waits until its synchronized acknowledge is low and the core
is ready. It then raises the request level, holding the access, the command and the staging words.
``mre_ctrl_regs`` synchronizes the request with ``mre_sync`` and copies the access and the staging
words into its own registers when the synchronized request rises. The command takes the next slot
ahead of any waiting header. When the slot has executed, the core loads its result register and
raises the acknowledge level. The control side sees it through its synchronizer, loads
``ctrl_rdata`` or the staging words from the result register, raises ``ctrl_ack`` and lowers the
request on the same edge. The core lowers its acknowledge when it sees the request low, and
``ctrl_ack`` falls when the host lowers ``ctrl_req``.

The host can write the staging words again as soon as ``ctrl_ack`` has fallen, even while the core
still holds its acknowledge, because the core works only from its copy. The next core access waits
for the acknowledge to be seen low, so an acknowledge is never taken for the wrong access.

Acknowledge bound
~~~~~~~~~~~~~~~~~

The bound for core accesses in the interface document (section *Control port*) follows from the
longest path through the crossing, with the core ready and no other access outstanding.

===============================================  ===========================  ========
Step                                             Worst case                   Time
===============================================  ===========================  ========
``ctrl_req`` registered at the port              1 control cycle              4.0 ns
decode, acknowledge found low, request raised    2 control cycles             8.0 ns
core synchronizer, rise detect, copy and decode  4 core cycles                3.8 ns
wait for a slot, the next one may already be     4 core cycles                3.8 ns
promised to a header
slot executed, result and acknowledge level      13 core cycles               12.3 ns
control synchronizer and ``ctrl_ack`` register   3 control cycles             12.0 ns
total                                                                         43.9 ns
===============================================  ===========================  ========

The total is 11.0 control cycles, so ``ctrl_ack`` rises by the eleventh control edge after
``ctrl_req`` rises. The bound of 16 cycles leaves 5 cycles of margin.

Resets during an access
~~~~~~~~~~~~~~~~~~~~~~~

=================================================  ===================================================
Case                                               Outcome
=================================================  ===================================================
control reset, core has not copied the access      the request level falls, the core may or may not see
                                                   it rise, so the access is executed once or not at
                                                   all
control reset, core has copied the access          the core executes it once, lowers its acknowledge
                                                   when it sees the request low, and the control side
                                                   leaves reset idle
core reset, access not yet executed                the request level stays high, the cleared rise
                                                   detector sees it again after initialization, and
                                                   the access is executed then
core reset after execution, acknowledge not yet    the control side may capture the acknowledge of that
captured                                           execution before its copy of the core reset blocks
                                                   it. Otherwise the request stays high and the core
                                                   executes the access a second time after
                                                   initialization
=================================================  ===================================================

The initialization erases the effect of an execution before the core reset. A write executed a
second time after the initialization stays in its table. The host rewrites the tables after every
core reset in any case.

Crossing timing
~~~~~~~~~~~~~~~

The request and acknowledge levels, the core-ready flag and the core reset into the control domain
enter ``mre_sync`` or ``mre_reset_sync`` stages. The held words (access, staging words, command and
result) are copied by the other clock without a synchronizer, two synchronizer edges after the
level that announces them. In ``func`` every path from one clock to the other, in both
directions, gets a datapath-only maximum delay of 943 ps, one core period, and its hold check is
false. The reason is that the copy happens at least one core period after the launch, so a path
within that delay is stable when copied, and a hold check between asynchronous clocks has no
meaning. No clock group is declared asynchronous.

With ``test_mode`` at 0 the reset ports reach only the asynchronous clears of the first two
synchronizer stages. In both modes the paths from the reset ports get the same datapath-only
maximum delay of 943 ps, so that an assertion is seen within a core cycle, and their hold check is
false. In ``func`` the stages that follow the clears resynchronize the release, and in ``shift``
the tester holds both resets released while it shifts.

Floorplan
---------

Outline and size
~~~~~~~~~~~~~~~~

The core outline is an L. Its bounding box is W by H with W = 1.2 H, minus a notch of 0.4 W by 0.45
H at the northeast corner, which holds the traffic manager's descriptor memory. The L therefore
covers 1 - 0.4 x 0.45 = 0.82 of the box, or 0.82 x 1.2 H\ :sup:`2` = 0.984 H\ :sup:`2`. The
database is the bounding rectangle with the notch blocked for placement and for every routing
layer, and the notch holds no rows, straps or pins.

The macros cover 7 x 16.72 x 84 + 4 x 33.25 x 84 = 9,831.4 + 11,172.0 = 21,003.4 um\ :sup:`2`.
With A\ :sub:`c` the standard-cell area of the first synthesis, a starting utilization of 46% of the
L gives

::

    H = sqrt((Ac + 21,003 um2) / (0.46 x 0.984))
    W = 1.2 H

The estimate A\ :sub:`c` = 8,000 um\ :sup:`2` gives H = 253.1 um and W = 303.8 um. The notch then
starts at x = 0.6 W = 182.3 um and y = 0.55 H = 139.2 um. A\ :sub:`c` itself is to be measured and
sets the final size. Utilization is held at 46% within one point, and the die grows beyond that only
with a written reason.

Macro placement
~~~~~~~~~~~~~~~

The macros stand in the west arm in six columns and two tiers of 84 um, stacked down from the
north edge of the core. Each column's pin edge faces a channel that it shares with its neighbour.
Coordinates are taken from the southwest corner of the core, and with the estimate above the lower
tier ends at y = H - 168 = 85.1 um.

======  ===========  ======  ==================  ==================  =======  =================
Column  x (um)       Orient  Upper tier          Lower tier          Channel  Channel x (um)
======  ===========  ======  ==================  ==================  =======  =================
1       0 to 16.72   MY      context 0           key bank 0          A        16.72 to 28.72
2       28.72 to     R0      context 1           key bank 1          A
        45.44
3       45.44 to     MY      context 2           shared addresses    B        62.16 to 74.16
        62.16
4       74.16 to     R0      context 3           (standard cells)    B
        90.88
5       90.88 to     MY      statistics 0        statistics 1        C        124.13 to 146.13
        124.13
6       146.13 to    R0      statistics 2        statistics 3        C
        179.38
======  ===========  ======  ==================  ==================  =======  =================

The columns and channels add up to 4 x 16.72 + 2 x 33.25 + 12 + 12 + 22 = 179.4 um against a west
arm of 0.6 W = 182.3 um, so 2.9 um remain east of column 6. The columns fit only
while 0.6 W is at least 179.4 um, that is while A\ :sub:`c` is at least 7,100 um\ :sup:`2`. If
they do not fit, channel C narrows first and more of its nets run over the statistics macros on
M5 to M7.

Ingress, parser, CAM and key hash sit below columns 1 and 2, next to the header input pins. The
statistics channel opens toward the inner corner, where the context, address and statistics
results meet the header's fields. The header store runs along the lower arm, and the rewriter and
egress fill the lower arm east of the inner corner up to the output pins. The control port and its
half of the crossing sit on the south edge beside their pins. Outside the macro block the cells
have about 32,400 um\ :sup:`2` of the L, so they are placed at roughly a quarter density there,
which leaves room for the 512-bit buses.

Channels
~~~~~~~~

Both macro types have every signal pin on one long edge, on M4, and block M1 to M4 over their
whole area. M5 to M7 may cross them. The 256x128 macro has 267 signal pins at a pitch of 0.288 um
(six M4 tracks) and the 256x256 macro has 523 at 0.144 um (three tracks). A net leaves its pin on
M4 into the channel and turns onto a vertical layer there. All the nets of one tier run south, so
at the lower edge of a tier the channel needs one vertical track for each pin of that tier's two
facing macros. The free vertical layers in a channel are M3 (pitch 0.036 um) and M5 (pitch
0.048 um), which give 48.6 tracks per um of width. The nets of the upper tier pass the lower tier
over the lower macros on M5 and M7, after a jog on M6, where a 16.72 um macro offers 348 M5 and 261
M7 tracks and a 33.25 um macro 692 and 519.

=======  ===============  ===============  ============  ========  =================
Channel  Pins per tier    Tracks needed    Minimum (um)  Width     Tracks available
=======  ===============  ===============  ============  ========  =================
A        2 x 267 = 534    534              11.0          12 um     583
B        2 x 267 = 534    534              11.0          12 um     583
C        2 x 523 = 1,046  1,046            21.5          22 um     1,069
=======  ===============  ===============  ============  ========  =================

The channels carry no standard cells, so that M3 stays free in them. The track counts are before
power straps, and the spare left after the straps is checked by the global-route overflow at the
channel mouths in the placement run.

Pins
~~~~

=========================  ==================  =====  =============  ===================
Interface                  Edge                Pins   Layers         Span
=========================  ==================  =====  =============  ===================
header input               west, lower arm     562    M4 and M6      y = 0 to 85.1 um
header output              east, lower arm     578    M4             within y = 0 to
                                                                     139.2 um
control port, clocks,      south               121    M5 and M7      near the control
resets, test                                                         port and the clock
                                                                     entry
=========================  ==================  =====  =============  ===================

The north edge and the two notch edges carry no pins. The west edge of the lower arm is 0.55 H =
139.2 um long, but the lower tier of column 1 covers it from y = 85.1 um upward, and a pin there
could not escape on M4. The 562 input pins are therefore placed between y = 0 and 85.1 um. Those
85.1 um hold 1,773 M4 tracks and 1,330 M6 tracks, and half the pins on each layer at one pin per
three tracks take 40.5 um on M4 and 54.0 um on M6. The east edge of the lower arm is free over its
139.2 um, with 2,900 M4 tracks, and the 578 output pins at one per four tracks take 111.0 um of it.
The south edge is 303.8 um long with 6,329 M5 tracks, so its 121 pins need no care beyond avoiding
the straps.

Clocks
~~~~~~

``clk_core`` enters on the south edge below the centroid of the standard cells, which lies in the
lower arm near the inner corner. ``clk_ctrl`` enters on the south edge beside the control port.
The buffers of both trees are LVT. Before routing, the parasitics of the clock nets are estimated
on M5. The flow sets no clock routing layers of its own, so the global router gives the clock nets
the platform's clock layers, M4 to M7.

The core tree is laid out by the project's own clock script, and the flow's tree builder is given
the control tree only. Left to the builder, the core tree was 457 ps deep at the slow corner, nearly
half the period: its root sat 91 um from the pin, it clustered the clock gates over up to 176 um
under an H-tree, and it delayed the small branches to meet the large ones, so that a register 30 um
from the pin was reached over about 240 um of tree. The designed tree has these parts, from the
leaves up:

=====================  ========================================================================
Part                   Structure
=====================  ========================================================================
gate copies            A clock gate with more than 64 registers, or whose registers span more
                       than 100 um (width plus height), is copied. Each copy is on the gate's own
                       enable and test-enable nets, takes a share of the registers by place, and
                       is named after the gate with ``_copy_N``.
gated branches         Every gate and copy stands at the centroid of its registers. It drives
                       them directly as an ``ICGx4`` when they are at most 24 within 40 um, and
                       otherwise drives one ``BUFx12`` for each such cluster.
ungated leaves         The ungated core registers hang on ``BUFx12`` leaf buffers, one for each
                       cluster of at most 32 registers within 40 um.
taps                   Gates and leaf buffers are shared into taps of at most 16 within 50 um,
                       each a ``BUFx16f`` at their centroid.
trunk                  Up to six taps hang on a ``BUFx24`` node at their centroid, and up to six
                       nodes on the next, up to the root, a ``BUFx24`` at the clock pin.
macro taps             The macro gates hang on a separate ``BUFx24`` at the clock pin. Each pair
                       of macros that face each other across a channel has its own feed from it,
                       a chain of ``BUFx6f`` cells every 75 um ending in a ``BUFx12f``. Each
                       macro gate sits in the channel beside its macro's clock pin, level with
                       it; the tree script puts it back there after the builder, which moves
                       clock gates to the middle of their output net's box.
=====================  ========================================================================

Each gated branch and each ungated leaf is a branch, and the branches are balanced after the tree
is built. Every pair of branches whose mean arrivals differ costs hold buffers on the paths between
them, scan paths included. The script therefore delays the short branches by chains of delay
cells until each branch's mean arrival meets the latest branch's at both corners. A chain ahead of
a clock gate toggles in every cycle, while one behind it toggles only in the cycles that the gate
lets through: on the workload, the gated clocks of release 1.0 toggled in 1.6% of the cycles on
average (the sign-off ``power`` check's activity). So a gated branch is delayed behind its gate,
by ``BUFx4f_ASAP7_75t_L`` cells between the gate's output and its loads, which drive up to 24
register clock pins as the gate did. An ungated leaf is delayed ahead of its leaf buffer by
``BUFx2_ASAP7_75t_L`` cells, and a whole tap is delayed ahead of it only where every branch below it
is short and it carries two ungated leaves or more. Where a gate drives cluster buffers, its chain
lies between the gate and those buffers. The macro gates keep their chains ahead of the gate, so
that no chain cell drives a macro clock pin. A chain stage is about 16 ps at the slow corner and
9 ps at the fast one. Each branch is moved by the nearest whole number of stages to the mean of
its shortfalls at both corners, and after the first pass only when it is off by more than two
thirds of a stage.

Since a gate's clock then arrives ahead of its registers' by the chain, the gate's functional
enable (``ENA``) is timed against that earlier clock. After balancing, the macro chains and the
scan order, the constraints are read and the tree stage's setup and hold repair is made. A gate
whose ``ENA`` is then short of the flow's setup margin (10 ps) plus 10 ps takes as many stages of
its chain ahead of it as cover the shortfall. Judged before the repair, on enable nets not yet
buffered, the rule moved 79 stages ahead of 29 gates in the first full run, against 23 ahead of 16
after it.

The control tree is held to the same target as the core tree, because both carry the tester's
clock in ``shift`` mode.

The core tree aims at a mean register insertion delay of at most 330 ps at SS, with the macro
leads below, clock-pin slew of at most 60 ps at TT, and the registers on port paths within 5% of
the period or 30 ps of the mean at every corner. The port delays of both modes count from the
register clock pin nearest the mean arrival of their clock, so they follow the tree's insertion at
every corner.

The macros' views are typical only, so their 50 ps hold requirement applies at the fast corner too.
Each macro clock pin is therefore made to arrive 15 to 45 ps ahead of the registers that drive the
macro inputs, at both corners. The macro input paths can spare it, since a register to a macro pin
needs little of 943 - 30 - 50 - 45 = 818 ps even at the largest lead, and the hold needed at the
macro inputs drops to 35 ps plus uncertainty at the smallest lead. The macro feeds come from the
pin on their own, so that they are early whatever depth the register tree has, and each macro
gate takes the shortest chain that brings its lead within the 15 to 45 ps bar with 5 ps to spare
at both corners, since each picosecond of lead at the fast corner spares hold buffers at the macro
inputs. Where no chain does, it takes the one with the larger margin at the worse corner. A macro
chain stage drives the gate's large clock pin, so its delay (about 22 ps at SS and 12 ps at FF) is
measured on the macro chains after a first sizing, and the chains are sized once more after the
last balancing pass. A long wire is nearly as slow at the fast corner as at the slow one while a
cell is not, which is why the feeds are repeated. A macro clock pin loads
its gate with 25 fF, which an ``ICGx2`` drives with 165 ps of slew at the slow corner, so the macro
gates are ``ICGx8DC_ASAP7_75t_L``.

Hold is then repaired at both corners in ``func`` with the scan enable left free, so that the
shift paths are repaired at the core period too, and once more in ``shift`` mode in a session of
its own. The first stage of each two-flop synchronizer takes two ``HB4xp67`` delay cells on its
inputs, because in ``shift`` mode it captures a flip-flop of the other tree, and the functional
constraints time the crossing without hold.

Power grid
~~~~~~~~~~

=========  ==========  ===========================================================
Layer      Direction   Use
=========  ==========  ===========================================================
M1, M2     horizontal  standard-cell rails
M5         vertical    straps, also over each macro, tied to the macro's M4 supply
                       pins
M6         horizontal  straps
M7         vertical    straps
M8         horizontal  straps
M9         vertical    straps, which are also the block's VDD and VSS pins
=========  ==========  ===========================================================

Static IR drop must stay within 3% on each rail. The analysis takes the Liberty power of every
macro plus 1.5 mW for each, which is at least the estimate of 1.5 mW per SRAM at full rate and
makes the figure conservative. The activity comes from the bench's workload run.

Routing
~~~~~~~

Signals are routed on M1 to M7. M8 and M9 carry only the power grid.

Scan
----

Every flip-flop is a scan flip-flop except the first two stages of each reset synchronizer, which
need an asynchronous clear that no ASAP7 scan cell has and which are bypassed in test mode. There
are 16 chains. ``scan_in[i]`` feeds chain *i* and ``scan_out[i]`` ends it, through an AND gate with
``test_mode`` and a port buffer, so that it reads 0 outside test.

=========  ==============================================================================
Chains     Contents
=========  ==============================================================================
0 to 14    core-domain flip-flops only
15         every control-domain flip-flop, then a lockup latch (``DLLx1`` on ``clk_ctrl``),
           then core-domain flip-flops until the chain reaches the others' length
=========  ==============================================================================

Every chain is within 10% of the mean length. The control domain has only a few hundred
flip-flops (staging words, command, port registers and handshake), while the header store alone
puts 4,096 in the core, which is why chain 15 is filled up with core flip-flops. The lockup latch
holds the control flip-flops' data for half a cycle, because the two clock trees differ in
insertion delay even when both carry the tester's clock. The chain lengths are given in the
integration notes (section *Scan*).

Twelve scan flip-flops join no chain: both stages of each of the three ``mre_sync`` instances and
the two plain stages of each of the three ``mre_reset_sync`` instances. Each of them shifts its own
D input, so that no chain passes through a synchronizer and the crossing check sees each stage
feed only the next. No chain controls or observes them. Their instances are listed in the
integration notes (section *Scan*).

ASAP7 scan flip-flops have only a QN output, so each flip-flop inverts the chain. A bit shifted
through *n* flip-flops arrives inverted when *n* is odd, and the shift simulation expects that.
While ``scan_en`` is 1 every macro's chip enable is held low, so shifting never reads or writes a
macro.

Timing targets
--------------

Timing is signed off at SS, 0.63 V, 100 C for setup and hold, and at FF, 0.77 V, 0 C for hold,
each with 5% on-chip variation and with extracted parasitics.

==========================  ================================================
Target                      Value
==========================  ================================================
``clk_core``                943 ps, setup uncertainty 30 ps, hold 8 ps
``clk_ctrl``                4.0 ns, setup uncertainty 120 ps, hold 8 ps
shift clocks                10 ns, setup uncertainty 120 ps, hold 8 ps
``hdr_in_*``                380 ps input and output delay, 533 ps left for
                            the path inside
``hdr_out_*``               420 ps input and output delay, 493 ps left
``ctrl_*``                  2.0 ns input and output delay, 1,880 ps left
``scan_*`` in ``shift``     2.0 ns input and output delay
port drivers and loads      ``BUFx4_ASAP7_75t_L``, 5 fF on the header ports,
                            10 fF on control and test ports
latency                     at most 14 cycles (``bench_latency_cycles``)
throughput                  at least 530 Mpps (``bench_mpps``)
SLVT cells                  at most 32% of cells, LVT unrestricted
utilization                 46% of the L within one point
static IR drop              within 3% per rail
routing layers              M1 to M7
cell count                  about 50,000
==========================  ================================================

The base is signed off against these targets at its release, and the measured figures of both
revisions are given in the README's Targets table. The port budgets have no slack of their own, so
their paths are judged by the setup and hold slack of their clock.

Every port except ``hdr_out_tready`` is registered at the edge with no logic between the pin and
the flip-flop.

The engine is a single flat level, so its own timing is the whole timing. There is no hierarchy
to time flat and no partition budget to check.

RTL freeze
----------

The RTL is frozen at commit 570e90c, the last commit that changed ``rtl/``. A later change to the
RTL needs a reason from a report, a review finding or a failing test, and is named in the run
record that follows it. The two revisions in the next section are applied as patches to a copy, so the
frozen RTL keeps building the base database.

Revisions
---------

Two functional revisions follow the base netlist. Each is a scripted change on the routed base
database that adds or moves at most 200 cells and leaves the rest of the placement fixed. New
flip-flops join existing clock leaves and the nearest scan chain, and the chains stay within the
10% balance. No clock gate is added, so every new flip-flop is either on the ungated core clock
or behind a gate that already exists.

======================  ======================================================  ==============
Revision                Change                                                  Where
======================  ======================================================  ==============
statistics change       jitter and last transit are updated only when the RTP   ``mre_stats``
                        timestamp differs from the last one, so the packets of
                        one video frame stop inflating the jitter
sticky source flag      a flag and the stream index of its first cause are set  ``mre_ctrl_regs``,
                        when a latched stream's packet arrives from a new       ``mre_ctrl_port``
                        source and is punted (reason 7), read and cleared on
                        the control port
======================  ======================================================  ==============

The changes are patches of the frozen RTL, applied to a copy in two steps. Step 1 carries the
statistics change alone. Step 2 adds the sticky source flag to step 1 and is the revision
``mre_engine_eco``, which is handed over beside the base. Its top module keeps the name
``mre_engine`` and the ports of the base.

Statistics change
~~~~~~~~~~~~~~~~~

In the base, every header that runs the sequence check loads last transit and, except for the
first header of a stream and a source restart, adds its transit difference to the jitter. The
packets of one video frame carry one RTP timestamp but arrive over the time the frame takes to
send, so every packet after the first of a frame adds that spread to the jitter.

In the revision, jitter and last transit change only when the header's RTP timestamp differs from
the last RTP timestamp of the row as it stands, that is after the bypass (``current`` in
``mre_stats``). A header with an equal timestamp leaves both as they were. The sequence state, the
counts and the last RTP timestamp are updated exactly as in the base. The first header of a stream
and a source restart still load last transit whatever their timestamp, because a row after the
initialization sweep holds a last timestamp of 0. A stream whose first timestamp is 0 would
otherwise keep a last transit of 0 and put its whole transit into the jitter of its second packet.

The compare runs in cycle 8 beside the reference sum ``timestamp + last transit`` and is
registered on edge 9 (``timestamp_changed_9``, a data register behind the existing gate of that
stage). A 32-bit equality is one XOR level and a five-level reduction, which is shallower than the
32-bit carry of the sum, so the loop path from the bypass select to ``reference_9`` keeps its
length. In cycle 9 the registered result joins ``first`` and ``restart`` in the selects of jitter
and last transit. Those selects come after the sums, and their control arrives early, so the jitter
sum of the loop is not lengthened either.

Sticky source flag
~~~~~~~~~~~~~~~~~~

In the base, a header punted with reason 7 is counted only in headers punted, together with the
punts for reasons 1, 2 and 5, so the host cannot tell that a latched stream's source has moved.

The revision keeps a flag and a 10-bit stream index in ``mre_ctrl_regs``, in the core domain. They
are set from the verdict word that the validator sends to the header store (``patch_valid`` and
``patch_verdict``), on edge 11, where the verdict is written into the header's entry. A cause is a
word with reason 7 in bits ``[5:2]``, and its stream index is taken from bits ``[15:6]``. This
reuses the word that already exists, and needs no register of the stream index beside the egress.
Because the pipeline never stalls, edge 11 is always 11 core cycles after the header's input
transfer, and it comes before the header's output transfer.

In the base, ``mre_ctrl_port`` answers ``0x0080`` itself as an unlisted address. The revision adds
that one offset to the addresses that it sends to the core, so an access to it crosses and is
acknowledged like any other core register, while the rest of the range 0x0084 to 0x00FF stays
local. In the core the register is decoded with the other core registers, and a write executes in
the decode cycle of the access without taking a slot, like a media-clock increment write. On one edge the flag
becomes set when a cause arrives, and clear when the access writes 1 to bit 0 and no cause arrives.
The index is loaded by a cause that finds the flag clear or meets a clear, so a clear and a cause
on the same edge leave the flag set with the new index and no event is lost. Flag and index have a
synchronous core reset and no control reset, so a read that a control reset cuts off can be
repeated. A read has no side effect. The register, its bits and the outcomes seen by the host are
given in the interface document (section *Source-change flag*).

Trial synthesis
~~~~~~~~~~~~~~~

Both steps were synthesized with the project's flow settings, flat as for the base, and once more
with ``mre_stats``, ``mre_ctrl_regs`` and ``mre_ctrl_port`` kept as modules of their own. The flat
count moves by more than the change itself, because the mapper restructures the whole netlist
whenever its input changes. With the modules kept, the rest of the step 1 netlist came out
identical to the base, so the module figures are the size of each change. Slack is from the
synthesized netlist without wires, at SS.

=====================  ==========  =========  ===========================  ===================
Step                   Cells       New flops  Cells in the changed         ``reference_9``
                       (flat)                 modules                      slack
=====================  ==========  =========  ===========================  ===================
base                   55,075      \          \                            179.4 ps
step 1                 55,299      1          ``mre_stats`` +78            235.0 ps
step 2                 55,515      11         ``mre_ctrl_regs`` +14,       273.4 ps
                                              ``mre_ctrl_port`` +16
=====================  ==========  =========  ===========================  ===================

The compare register ``timestamp_changed_9`` has 302.2 ps of slack in step 1 and 341.7 ps in
step 2, which is 67 ps and 68 ps more than ``reference_9``, so the compare is not on the loop path.

Room for the changes
~~~~~~~~~~~~~~~~~~~~

To leave room for the changes, placement keeps free rows beside ``mre_stats`` and
``mre_ctrl_regs``. At the design's average of 0.16 um\ :sup:`2` per cell (8,000 um\ :sup:`2` for
50,000 cells), 200 cells need 32 um\ :sup:`2`, so at least 64 um\ :sup:`2` of free rows are kept
beside each unit to place them at half density.
