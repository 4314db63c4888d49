Design review
=============

Each row is a case that breaks the architecture as first drawn up, worked through to its failure,
with the fix and the test or run that covers it. Rows R1 to R11 came from the review of the
architecture before design work. Rows R12 to R15 were found by reading it and were fixed in the
design from the start. Rows R16 onward were found while the specification was written. Bench runs
are named as in the testbench. Layout items are covered by the placement run or the sign-off run.
Rows C1 to C9 came from a review of the designed core clock tree (specification, section Clocks),
made with only the requirements and the changed specification, before the tree went into a full
run. Rows C10 to C18 came from a second review of that section made the same way, once the
balancing chains had been moved behind the gates.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``hdr_out_tready`` registered before use, a header presented after edge 12 and accepted
       on edge 13 is either sent twice (held) or withdrawn before its handshake, so any
       backpressure duplicates or loses headers.
     - high
     - ``hdr_out_tready`` is the one port not registered first. It drives the output register's
       clock-gate enables and the queue read pointer within 493 ps, and a registered copy feeds the
       occupancy count.
     - backpressure run, and setup of that path at the slow corner in the sign-off run
   * - R2
     - A beat that starts at the Ethernet header cannot hold the RTP fields. An untagged IPv6 frame
       puts the sequence number at bytes 64 and 65 and the SSRC at bytes 70 to 73.
     - high
     - The beat starts at the IP version byte and the length sideband is the IP packet length.
       IPv4 with IHL 5 to 11 and IPv6 without extension headers are parsed, and anything else is
       punted.
     - parse run (IPv4 IHL 5, 8, 11 and 12, IPv6 with and without an extension header)
   * - R3
     - A latch never reached the other leg. Stream 5 latches NAT port 40000, but its peer keeps
       rewriting toward the signalled port 5004, so the caller gets no media.
     - medium
     - The legs are streams s and s XOR 0x200, in different context banks. Both rows are read on
       edge 5, a latch writes both on edge 10, and the latch bypass matches either row.
     - latch run (NAT rebinding with reverse traffic back to back with the latching packet)
   * - R4
     - A command waiting for a free slot never gets one while the input is full, so a command that
       disables a flooding stream waits for the whole burst.
     - medium
     - A pending command takes the next slot ahead of any header. The acknowledge bound and the
       header rate that remains (499 Mpps) are derived in the specification.
     - commands run (commands during a sustained workload, each acknowledged within the bound)
   * - R5
     - The RFC 1624 update turns an IPv4 sender's 0x0000 (no checksum) into a nonzero wrong
       checksum, and a computed 0x0000 is illegal on the wire.
     - medium
     - A zero IPv4 UDP checksum is passed unchanged, a computed zero is sent as 0xFFFF, and IPv6
       UDP with a zero checksum is punted.
     - checksum run, one case for each rule
   * - R6
     - A control reset clears the staging words while the core may still sample them, so a key row
       is written with mixed bits and makes a false pinhole. A core reset clears the result while
       the control side captures it, and ``ctrl_ack`` rises during the core reset.
     - high
     - The staging words, command and result registers hold data without reset. The core copies
       the access when the synchronized request rises. ``rst_core_n`` enters the control domain
       through its own synchronizer, which keeps core accesses waiting and blocks the capture of a
       core acknowledge while the core is in reset.
     - resets run (control reset with a command pending under full traffic, core reset during a
       statistics read, both at minimum length and in each cycle of the transfer)
   * - R7
     - A status flag cleared on read is lost when a control reset hits between the core's read and
       the acknowledge, so the host reads zero after an event. This applies to the sticky flag of
       the second revision.
     - medium
     - Flags that the host clears are write-one-to-clear, and reads have no side effect.
     - resets run of the revised design (control reset during the flag read, then a second read)
   * - R8
     - A latency of 13 counted to presentation was 14 from transfer to transfer, with no margin.
     - medium
     - The rewriter finishes on edge 11 and the egress presents on edge 12, so the transfer is on
       edge 13. Latency is defined from transfer to transfer.
     - workload run (``bench_latency_cycles`` against the limit of 14)
   * - R9
     - The macro columns (179.4 um) leave about 3 um in a west arm of 182 um at 46%, tiers placed
       from y = 86 um overrun a core of 253 um, and with less than about 7,100 um\ :sup:`2` of cells
       the columns do not fit at all.
     - medium
     - The tiers are stacked down from the north edge and utilization stays within one point of
       46%. Channel C narrows first, with its nets over the macros on M5 to M7, and the die grows
       only with a written reason.
     - placement run (floorplan check in CI against the synthesized area, global-route overflow at
       the channel mouths)
   * - R10
     - The kit's Liberty charges each macro about 3 mW with a free-running clock, twice the 1.5 mW
       estimate, and the IR analysis adds the estimate on top.
     - low
     - Each wrapper gates its macro's clock with the chip enable. The IR analysis takes the Liberty
       power plus 1.5 mW per macro, which is at least the estimate, and the run record gives both
       figures.
     - sign-off run (power and static IR drop)
   * - R11
     - The macros' typical-only views apply their 50 ps hold at the fast corner, which would need
       2 to 3 buffers on each of about 2,030 macro inputs in the narrow channels.
     - low
     - The clock script clocks the macro pins about 30 ps ahead of the registers that drive them,
       and the hold buffers that remain are counted.
     - sign-off run (hold at the fast corner after the clock tree, buffer count in the run record)
   * - R12
     - The host reads stream 5's context row to change its egress port. Stream 517 (its peer) then
       latches NAT port 40000 and writes it into stream 5's peer port. The host writes back the row
       it read, the peer port returns to the signalled 5004, and the reverse media is lost.
     - medium
     - A context write with the keep-latched bit (command bit 5) takes the remote port, the peer
       port and the latched flag from the row as it stands in the command's slot.
     - host_update run
   * - R13
     - An asynchronously asserted reset that feeds the synchronous resets of a running domain
       reaches its flip-flops in different cycles. The port logic records an acknowledge that
       ``ctrl_ack`` never shows, so the host waits forever, and ``hdr_out_tdata`` is cleared a
       cycle before ``hdr_out_tvalid``.
     - high
     - Two plain flip-flops follow the asynchronous capture in every reset synchronizer, so the
       assertion also happens on a clock edge and is timed.
     - resets run (each reset alone in mid-traffic and in each cycle of a transfer)
   * - R14
     - With every clock gate forced on during reset, a control reset lets the staging and command
       registers load while the core may still be copying them.
     - high
     - The gates of the crossing registers are held off during their own domain's reset, and every
       other gate is forced on.
     - resets run (control reset in each cycle of a table write's crossing, row read back)
   * - R15
     - An all-zero statistics row reads as a validated source at sequence 0 and transit 0. A first
       packet with sequence 1000 counts about 1,000 losses, and its transit gives a jitter of about
       100,000,000 ticks that takes over 200 packets to decay.
     - medium
     - The row has a seen bit. The first packet starts probation and loads sequence, transit and
       timestamp without a jitter update, as a source restart does.
     - stats run
   * - R16
     - The lower tier of column 1 ends at y = 85.1 um, so it covers the top 54 um of the lower
       arm's 139.2 um west edge. Spread over the whole arm, about 220 of the 562 header input pins
       would sit against key bank 0, whose M1 to M4 are blocked, and could not escape on M4.
     - medium
     - The header input pins are placed between y = 0 and the bottom of the lower tier, half on M4
       and half on M6 at one pin per three tracks (40.5 um and 54.0 um).
     - placement run (pin placement, and the CI check of pin sides)
   * - R17
     - Chain 15 cannot be balanced from the control domain alone. The control domain has about
       430 flip-flops (staging words 256, command 32, port and access registers about 130,
       handshake and synchronizers), while the core has well over 10,000 (the header store alone
       4,096, the input and output registers 1,136). Each core chain then holds more than 660, and
       a chain 15 of control flip-flops only is at least 35% short.
     - low
     - Chain 15 takes every control flip-flop, then a lockup latch on ``clk_ctrl``, then core
       flip-flops until it matches the other chains.
     - placement run (chain lengths in the CI scan check), scan shift simulation
   * - R18
     - A key-way write executes and ``rst_core_n`` falls before the control side captures the
       acknowledge. The request is still high, so after the initialization the core executes the
       write again and the way is valid, although the tables were said to be all zero after a core
       reset whichever way the access went.
     - low
     - The specification states that a write executed a second time after the initialization stays
       in its table. The host rewrites the tables after every core reset in any case.
     - resets run (core reset in each cycle of a table write's crossing)
   * - R19
     - A relay entry's 128-bit address is written as four separate core accesses. Between them an
       IPv6 entry in use holds a mix of old and new words, so headers sent to the mixed address
       match it, and forwarded headers whose egress relay index names it leave with a mixed source
       address.
     - low
     - None in hardware, because each word is a separate access. The host clears the entry's valid
       bit and moves the streams that use it before rewriting the address words, and sets valid
       last.
     - no run. The rule is stated in the interface document, section Ordering, and the bench does
       not rewrite an entry in use.
   * - R20
     - The example media-clock increments are off. At 1.06 GHz, 32,418 runs an 8 kHz clock at
       8,000.78 Hz (97 ppm fast), and 364,700 a 90 kHz clock 90 ppm fast.
     - low
     - The increment is f x 2\ :sup:`32` / 1.06 GHz rounded, 32,415 for 8 kHz and 364,667 for
       90 kHz.
     - no run. The figures are corrected in the interface document, section Media clocks.
   * - R21
     - A reset is released on the fourth clock edge after its port rises, or on the fifth when the
       rise lands in the recovery window of the first synchronizer stage. A bench that counts the
       domain out of reset 4 cycles after the rise places its first access one cycle early.
     - low
     - The first access after a reset is timed from the fifth edge after the rise. A request held
       high across the release is served either way.
     - resets run (an access in the first cycle after each reset ends)
   * - C1
     - Every branch gets whole ``BUFx2`` stages, about 17 ps at SS and 10 ps at FF, but the gap
       between a near branch and the latest one is largely wire, which is about as slow at FF as
       at SS. A branch 40 ps short at SS and 35 ps at FF is left 6 ps early at SS and 15 ps at FF
       with two stages, or 11 ps late at SS with three, so the branches cannot all meet at both
       corners.
     - high
     - None yet. Each branch takes the stage count that halves the error of the two corners, and
       the hold repair runs at both corners. A balance weighted to FF, where hold is decided, is
       open.
     - the tree stage's spread of the branch means at both corners (33.6 ps SS and 18.4 ps FF in
       the tree trials' last run), and hold at FF in the sign-off run
   * - C2
     - The macro feeds are fixed repeater chains whose delay follows distance, while the registers
       follow the latest branch. Context bank 0 lies about 190 um farther from the clock pin than
       statistics bank 1, and the lead window is only 30 ps wide.
     - high
     - Each macro gate takes its own chain, chosen for the larger margin to the 15 to 45 ps bar at
       the worse corner, against the registers that drive that macro's inputs.
     - ``make check-clock-lead`` at both corners. At the tree stage of the tree trials' last run,
       9 of 11 macros were within the bar and statistics banks 2 and 3 led by 13.8 and 13.0 ps at
       FF.
   * - C3
     - The macro gates have no legal site beside the upper-tier clock pins, so each drives its 25 fF
       pin over a long unrepeated wire, which is slow at both corners and breaks the lead.
     - high
     - Partly confirmed on the placed database: channels A and B hold rows up to the north edge,
       but channel C has none above y = 86 um, and every ``ICGx8DC`` ended about 41 um from its
       pin. No change to the floorplan in this release. Release 1.1 traced the 41 um to the tree
       builder, which moves every clock gate to the middle of its output net's box, for a macro
       gate the macro's middle (statistics banks 2 and 3 went to the far side of their macros,
       77 um from the pin; their leads then spread by 29 ps between SS and FF). The placer had
       left each gate beside its pin, where rows exist. The tree script now notes a site in the
       channel beside each macro clock pin before the builder runs, and puts the gate back on it
       after. At the tree stage, on the placement of the first release run of 1.1, every macro
       lead lies within 21.4 to 36.4 ps at both corners (statistics bank 2: 33.2 and 31.8 ps,
       against 32.2 and 7.2 ps in that run).
     - ``make check-clock-lead``, and clock-pin slew in the sign-off run
   * - C4
     - The macro feed and the register tree share only the clock pin, so 5% OCV applies to almost
       all of both paths. At SS a 30 ps lead over 250 ps of tree against 220 ps of feed is worth
       6.5 ps, and the macro inputs need about 50 ps of hold again.
     - high
     - The lead window stays the specification's bar before derating. Hold at the macro inputs is
       repaired at both corners with the derates applied, and the buffers that it adds are counted.
     - hold at FF and SS in the sign-off run, and the hold-buffer count in the run record
   * - C5
     - The plan gave no target for the new tree's insertion delay, no reference for the port
       delays, and not the clock-pin slew limit.
     - medium
     - The specification states the aim (mean ``clk_core`` insertion at most 330 ps at SS), the
       port reference (the register clock pin nearest the mean arrival) and the slew limit (60 ps
       at TT).
     - ``make check-clock-lead`` (insertion), and the clock checks of the sign-off run
   * - C6
     - Copies of the output gate hang on the enable from ``hdr_out_tready``, which has 493 ps. Ten
       or more copies along the east edge load the enable net, and each copy's clock pin is
       earlier than its registers by a gate and a buffer.
     - medium
     - The flow's setup repair sees the gating checks of every copy, and the copy limit (64
       registers or 100 um) keeps the count down.
     - setup at SS in the tree trials at global route, and in the sign-off run
   * - C7
     - Each gate copy is a latch with no counterpart in the RTL, and an ECO that changes an enable
       must change every copy.
     - medium
     - Copies are named after their gate. The revision's steps map them to the gate, edit them with
       it, and refuse a copy on another enable.
     - ``signoff`` equiv on the tree-stage database of the tree trials (passed), and
       ``make check-eco-copy`` and ``check-eco-copy-bad``
   * - C8
     - With ``scan_en`` at 1 every scan flip-flop takes its scan input, and each synchronizer's
       chain neighbours are in its own domain, so the delay cells at the synchronizer inputs and
       the control tree's target guard no shift path.
     - low
     - No change. The flow's own shift repair leaves ``scan_en`` free so that gated registers are
       timed, and in that view the synchronizer inputs do capture the other tree. The cells cost
       12 delay cells.
     - hold in ``shift`` mode in the sign-off run
   * - C9
     - Balancing chains and gate copies sit ahead of the gates and toggle every cycle, about 1 uW
       a chain stage, so the plan's clock power is not known.
     - low
     - The clock group's power is measured on the workload before and after the change.
     - the power breakdown run record
   * - C10
     - One chain length cannot balance a branch at both corners. A branch 96 ps short at SS, half
       of it wire, is 75 ps short at FF, and six stages (16 ps and 9 ps) leave it 21 ps early at
       FF, which comes off hold on every path it launches, scan paths included. Gated branches
       now take ``BUFx4f`` stages and ungated leaves ``BUFx2``, with one stage figure for both.
     - high
     - No change to the rule, which moves each branch by the mean of its shortfalls in stages at
       both corners and measures the stage delay again after each pass. The spread of the branch
       means after balancing is printed at both corners, and hold is repaired at FF and SS.
     - the tree stage's balancing lines and hold at FF in ``func`` and ``shift`` in the sign-off
       run, with the hold-buffer count in the run record
   * - C11
     - A chain behind each sibling gate is clock path that the siblings no longer share. With five
       stages behind each of two gates, 5% OCV costs 8 ps of setup at SS and 4.5 ps of hold at FF
       on the paths between them, against a setup margin of a few picoseconds.
     - high
     - Not changed in this revision. A tap still takes a shared chain ahead where it carries two
       ungated leaves or more. The cost shows in setup at global route against the tree with
       shared tap chains, and is listed as a weakness where it is not recovered.
     - setup and hold at global route and in the sign-off run, against trial f10 of the tree
       trials
   * - C12
     - The power case rests on the average activity of the gated clocks (1.6%). A gate enabled in
       half the cycles with five ``BUFx4f`` stages behind it costs more than one shared chain
       ahead of its tap.
     - medium
     - The estimate that judged the change uses each pin's own activity from the workload run, not
       the average, and the sign-off ``power`` check measures the result.
     - ``scripts/power_estimate.tcl`` at the tree stage, and the sign-off ``power`` check with
       ``scripts/power_breakdown.py`` in the run record
   * - C13
     - The enable rule is judged once, after the tree is built and before routing, with a guard of
       10 ps, while routing moved setup by about that much in earlier runs. Its inputs are not
       defined (setup margin, copies, test enable).
     - medium
     - The specification now defines the rule on each gate's and each copy's ``ENA`` pin against
       the flow's 10 ps setup margin plus 10 ps. In the first full run it ran before the tree
       stage's repair, on enable nets not yet buffered, and moved 79 stages ahead of 29 gates; it
       now runs after that repair (23 stages, 16 gates in trial g3). Enable hold gains the
       chain's delay.
     - the gating checks of setup in ``func`` at SS in the sign-off run
   * - C14
     - The text did not say where a chain goes when a gate drives cluster buffers, nor whether the
       macro gates follow the new rule, in which case a ``BUFx4f`` would drive a 25 fF macro pin.
     - medium
     - The specification now puts the chain between the gate and its cluster buffers and keeps the
       macro gates' chains ahead of the gate.
     - clock-pin slew at TT (60 ps) in the sign-off ``clocks`` check, and slew and capacitance in
       its ``electrical`` check
   * - C15
     - A gated branch built to 24 clock pins has no room for a revision's new flip-flop, and an
       added load slows the last chain cell and moves the branch.
     - medium
     - No change. A revision's flip-flop joins the leaf whose nearest register is nearest, through
       the chain cells, and the revision is signed off on its own database with the same bars.
     - the revision's sign-off run (slack, ``clocks``, ``electrical``, ``frozen``) and
       ``make check-eco-counts``
   * - C16
     - With ``scan_en`` left free in the flow, each gate's test-enable pin is timed in ``func``
       against the earlier gate clock, which could move chain stages for no functional reason.
     - low
     - The enable rule reads the ``ENA`` pin alone. Sign-off holds ``scan_en`` low in ``func``.
     - the tree stage's list of gates that took stages ahead
   * - C17
     - The macro budget took a 30 ps lead, while the bar allows 15 to 45 ps. At 15 ps the macro
       inputs need 35 ps of hold plus uncertainty, not about 20 ps.
     - low
     - The specification now gives the setup room at the largest lead (818 ps) and the hold need at
       the smallest.
     - hold at FF on the macro inputs in the sign-off run, and ``make check-clock-lead``
   * - C18
     - The order of balancing, the enable rule and repair, and the rounding of stage counts were
       left to the flow.
     - low
     - The specification now gives the order (balancing, macro chains, scan order, constraints,
       enable rule, repair) and the rounding.
     - the tree stage's log in the run record
