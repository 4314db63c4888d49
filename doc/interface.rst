Hoverla-MRE interface
=====================

The engine takes the first 64 bytes of each frame as one beat on a 512-bit AXI4-Stream, looks up the
stream that it belongs to, validates and counts it, rewrites its addresses, ports and checksums, and
returns it as one beat with a verdict on a second 512-bit AXI4-Stream. A request and acknowledge
register port on its own clock writes the tables and reads the statistics. This document gives what
is seen at the ports and registers, fully enough to verify the engine from.

Clocks and ports
----------------

======================  ===  =====  ========  ==============================================================
Port                    Dir  Width  Clock     Function
======================  ===  =====  ========  ==============================================================
``clk_core``            in   1      \         core clock, 1.06 GHz (943 ps)
``clk_ctrl``            in   1      \         control clock, 250 MHz, asynchronous to ``clk_core``
``rst_core_n``          in   1      async     core reset, active low
``rst_ctrl_n``          in   1      async     control reset, active low
``hdr_in_tdata``        in   512    core      header beat, byte *k* on bits ``[8k+7:8k]``
``hdr_in_tuser``        in   48     core      ``[31:0]`` arrival time, ``[47:32]`` IP packet length in bytes
``hdr_in_tvalid``       in   1      core      AXI4-Stream valid
``hdr_in_tready``       out  1      core      AXI4-Stream ready
``hdr_out_tdata``       out  512    core      rewritten header, same byte order
``hdr_out_tuser``       out  64     core      verdict word (see below)
``hdr_out_tvalid``      out  1      core      AXI4-Stream valid
``hdr_out_tready``      in   1      core      AXI4-Stream ready
``ctrl_req``            in   1      control   request, held until ``ctrl_ack`` rises
``ctrl_write``          in   1      control   1 for a write
``ctrl_addr``           in   16     control   byte address, bits ``[1:0]`` ignored
``ctrl_wdata``          in   32     control   write data
``ctrl_ack``            out  1      control   acknowledge
``ctrl_rdata``          out  32     control   read data, valid while ``ctrl_ack`` is high
``scan_en``             in   1      \         scan shift enable, 0 in functional mode
``test_mode``           in   1      \         test mode, 0 in functional mode
``scan_in``             in   16     \         scan chain inputs
``scan_out``            out  16     \         scan chain outputs
======================  ===  =====  ========  ==============================================================

Byte 0 of ``hdr_in_tdata`` is the first byte of the IP header, because the parser ahead of the engine
has removed the link-layer header. Multi-byte fields are in network order, so the byte with the lower
index is the more significant. The IP packet length in ``hdr_in_tuser[47:32]`` counts from byte 0.
The arrival time is a count of ``clk_core`` cycles on the chip time base (see *Media clocks*).

Header streams
--------------

Both streams carry one beat per frame, and a transfer happens on a rising edge of ``clk_core`` where
``tvalid`` and ``tready`` are both high. ``hdr_in_tready`` is high in at most one of any two
consecutive cycles. With ``hdr_out_tready`` held high and no control traffic the engine accepts a
header in every second cycle, which is 530 million headers a second at 1.06 GHz, and each header is
transferred out 13 cycles after it was transferred in. Latency is counted from the input transfer
edge to the output transfer edge and never exceeds 14 cycles while ``hdr_out_tready`` is high and no
command is pending.

Headers leave in the order in which they arrived, each exactly once, whatever their verdict. Once
``hdr_out_tvalid`` is high it stays high, and ``hdr_out_tdata`` and ``hdr_out_tuser`` stay stable,
until the transfer, except when ``rst_core_n`` is asserted. The engine holds at most eight headers,
and when its queue is full ``hdr_in_tready`` stays low until an output transfer frees an entry.
``hdr_out_tvalid`` can be high in consecutive cycles while the queue drains after backpressure.

The verdict word on ``hdr_out_tuser``:

=========  ============================================================
Bits       Field
=========  ============================================================
``1:0``    verdict: 0 forward, 1 drop, 2 punt (3 is never sent)
``5:2``    reason (table below)
``15:6``   stream index, or 0 when the key lookup did not hit
``31:16``  IP packet length, as received
``63:32``  arrival time, as received
=========  ============================================================

A forwarded header is rewritten (see *Rewriting*). A dropped or punted header leaves with
``hdr_out_tdata`` exactly as received.

Verdicts and reasons
--------------------

The first reason in this table that applies is sent.

======  ======================  =======  =====================================================================
Reason  Name                    Verdict  Condition
======  ======================  =======  =====================================================================
1       ``NOT_PARSED``          punt     the header is not one of the forms under *Parsing*
2       ``CAM_MISS``            punt     the destination address matches no valid relay-address entry
3       ``KEY_MISS``            drop     no valid way in either key bank holds the key
4       ``DISABLED``            drop     the stream's ``enabled`` flag is 0
5       ``ZERO_CHECKSUM_V6``    punt     IPv6 with a UDP checksum of zero
6       ``SOURCE_MISMATCH``     drop     the source does not match and the stream is not latched
7       ``SOURCE_CHANGED``      punt     the source does not match and the stream is latched
8       ``SSRC_MISMATCH``       drop     the RTP SSRC differs from the stream's expected SSRC
9       ``PROBATION``           drop     the sequence check (see *Statistics*) did not validate the packet,
                                         and the stream was in probation when the check began (a stream
                                         with ``seen`` 0 always is)
10      ``SEQUENCE_BAD``        drop     the sequence check did not validate the packet, out of probation
0       ``FORWARDED``           forward  none of the above
======  ======================  =======  =====================================================================

Reasons 11 to 15 are never sent.

Parsing
-------

A header is parsed when all of these hold, and otherwise takes ``NOT_PARSED``:

- IPv4: byte 0 is 0x45 to 0x4B (version 4, IHL 5 to 11), byte 9 (protocol) is 17, and the fragment
  field (bytes 6 and 7 with the reserved and DF bits masked, ``& 0x3FFF``) is zero. The UDP header
  starts at byte ``4 * IHL``.
- IPv6: bits ``[7:4]`` of byte 0 are 6 and byte 6 (next header) is 17. The UDP header starts at
  byte 40. Any extension header makes byte 6 differ from 17.
- The RTP header follows the UDP header, and bits ``[7:6]`` of its first byte (version) are 2.
- The IP packet length is at least the UDP offset plus 20 (UDP header and fixed RTP header).

IPv4 with IHL 11 puts the last SSRC byte at byte 63, so every accepted form fits the beat.

The fields used are the source and destination addresses (IPv4 bytes 12 to 15 and 16 to 19, IPv6
bytes 8 to 23 and 24 to 39), the UDP source port, destination port and checksum (UDP bytes 0, 2 and
6), and the RTP sequence number, timestamp and SSRC (RTP bytes 2, 4 and 8).

Addresses as values
~~~~~~~~~~~~~~~~~~~

Wherever a register or table word holds an address, it is a 128-bit value *A*. An IPv6 address with
bytes b0 (first on the wire) to b15 is ``A[127:120] = b0`` down to ``A[7:0] = b15``. An IPv4 address
with bytes b0 to b3 is ``A[31:24] = b0`` down to ``A[7:0] = b3``, and ``A[127:32]`` is ignored in every
comparison and rewrite. The family comes from the relay entry's or the stream's IPv6 flag.

Lookup
------

The relay-address CAM has ``CAM_DEPTH`` entries (4 in this revision, chosen at the first synthesis). An entry matches when it is
valid, its IPv6 flag equals the header's family, and its address equals the header's destination
address. The lowest matching entry gives the 4-bit relay index. The 20-bit key is the relay index in
bits ``[19:16]`` and the UDP destination port in bits ``[15:0]``.

The key hash is CRC-32C (polynomial 0x1EDC6F41, reflected, initial value 0xFFFFFFFF, final XOR
0xFFFFFFFF) of the three bytes ``key[7:0]``, ``key[15:8]``, ``{4'b0, key[19:16]}`` in that order.
Its bits ``[7:0]`` give the row in key bank 0 and bits ``[15:8]`` the row in key bank 1. For the key
0x51234 (bytes 0x34, 0x12, 0x05) the hash is 0x422D548D, which a host can use to check its own hash.

Each key bank row holds four ways. Way *w* is bits ``[32w+31:32w]``:

==========  ==================
Bits        Field
==========  ==================
``31``      valid
``30``      reserved, 0
``29:10``   key
``9:0``     stream index
==========  ==================

The key hits when a valid way in bank 0's row or bank 1's row holds it. Where several ways hold the
same key, bank 0 is taken before bank 1 and the lower way before the higher, so the host can place a
replacement ahead of the entry it replaces.

Streams
-------

A stream index *s* is 10 bits. The context row and the statistics row of *s* are row ``s[7:0]`` of
bank ``s[9:8]``. The two legs of a call are *s* and its peer ``s ^ 0x200``.

Context row (128 bits):

===========  ===================================================================
Bits         Field
===========  ===================================================================
``31:0``     expected SSRC
``47:32``    remote port: signalled, or latched from the first matching packet
``63:48``    peer port: UDP destination port of forwarded packets
``79:64``    egress relay port: UDP source port of forwarded packets
``87:80``    remote address pointer (row of the address table)
``95:88``    peer address pointer (destination address of forwarded packets)
``99:96``    egress relay index (CAM entry giving the source address of forwarded packets)
``102:100``  media-clock code (which of the eight media clocks)
``103``      enabled
``104``      latched
``105``      IPv6
``106``      latch allowed
``107``      paired
``127:108``  reserved, stored and read back
===========  ===================================================================

Address table row (128 bits): one address value, as above.

Validation and latching
~~~~~~~~~~~~~~~~~~~~~~~

The source of a header matches its stream when the header's family equals the stream's IPv6 flag,
its source address equals the address-table row that the remote address pointer names, and its UDP
source port equals the remote port. The port is not compared while the stream has ``latch allowed``
set and ``latched`` clear.

A header latches its stream when the stream is enabled, has ``latch allowed`` set and ``latched``
clear, the header's source matches (without the port), and its SSRC equals the expected SSRC. The
verdict does not matter. Latching writes the header's UDP source port into the stream's remote port
and sets ``latched``. When the stream's ``paired`` flag is set, the same port is also written into the
peer stream's peer port, so that media in the reverse direction follows the rebinding at once. Every
header after the latching one, including the next one in the same stream or in its peer, sees the
new values.

Rewriting
---------

A forwarded header leaves with its source address set to the relay-address entry that the egress
relay index names, whatever the entry's valid bit, its destination address set to the address-table
row that the peer address pointer names, its UDP source port set to the egress relay port, and its
UDP destination port set to the peer port. Every other byte is unchanged, TTL and hop limit included.

Checksums are updated incrementally per RFC 1624, equation 3. With ``fold(x)`` repeating
``x = (x & 0xFFFF) + (x >> 16)`` until ``x < 0x10000``, the new checksum is::

    new = ~fold(~old + sum(~m) + sum(m')) & 0xFFFF

where ``m`` ranges over the old 16-bit words that changed and ``m'`` over the new ones (each word
taken whether or not its value changed).

- IPv4 header checksum (bytes 10 and 11): the source and destination address words.
- UDP checksum: the address words and both port words. An IPv4 UDP checksum of zero (no checksum)
  is sent unchanged. A computed value of 0x0000 is sent as 0xFFFF.
- IPv6 with a UDP checksum of zero is punted (reason 5) and not rewritten.

Statistics
----------

Statistics row (256 bits):

=============  ==============================================================
Bits           Field
=============  ==============================================================
``15:0``       highest sequence number (RFC 3550 ``max_seq``)
``31:16``      sequence cycles (count of wraps)
``47:32``      base sequence number
``64:48``      bad sequence number (17 bits)
``66:65``      probation
``67``         seen (0: no packet of this stream has been counted yet)
``95:68``      reserved, written as 0 by every header that updates the row
``127:96``     received count
``159:128``    last transit
``191:160``    last RTP timestamp
``223:192``    interarrival jitter, scaled by 16
``255:224``    drop count
=============  ==============================================================

All arithmetic is modulo 2 to the field width. A header takes part in the statistics when its key
lookup hits. Its row is then updated as follows, in this order, and written back:

1. Punted headers (reasons 5 and 7) leave the row unchanged.
2. Headers with reason 4, 6 or 8 add one to the drop count and change no other field.
3. Otherwise the header has passed the source and SSRC checks and runs the sequence check with its
   sequence number *q*, which follows RFC 3550, appendix A.1, with ``MIN_SEQUENTIAL`` 2,
   ``MAX_DROPOUT`` 3000 and ``MAX_MISORDER`` 100:

   - If ``seen`` is 0, the row is first set up as for a new source: ``seen`` = 1, base = *q*,
     highest = *q* - 1, bad = 0x10001, cycles = 0, received = 0, probation = 2.
   - In probation: if *q* is (highest + 1) mod 65536, probation falls by one and highest = *q*; if
     probation is then 0, the row is restarted at *q* (base = highest = *q*, bad = 0x10001,
     cycles = 0, received = 0), received becomes 1 and the packet is valid. Otherwise the packet is
     not valid, and if *q* was not (highest + 1) mod 65536, probation = 1 and highest = *q*.
   - Out of probation, with ``d = (q - highest) mod 65536``: if ``d < 3000``, cycles grows by one
     when *q* < highest, highest = *q*, and the packet is valid. If ``d <= 65436`` and *q* equals
     bad, the row is restarted at *q* and the packet is valid (a source restart). If ``d <= 65436``
     and *q* differs from bad, bad = ``(q + 1) mod 65536`` and the packet is not valid. Otherwise
     (a duplicate or late packet) the packet is valid and nothing but received changes.
   - A valid packet adds one to received. A packet that is not valid adds one to the drop count.

4. Transit and jitter, for headers that ran the sequence check: the transit is the header's arrival
   in media-clock units (see *Media clocks*) minus its RTP timestamp. For the first header of the
   stream (``seen`` was 0) and for a source restart, last transit and last RTP timestamp are loaded
   and jitter is left as it was. Otherwise, with ``D`` the transit minus last transit as a signed
   32-bit value, jitter becomes ``jitter + |D| - ((jitter + 8) >> 4)``, and last transit and last RTP
   timestamp are loaded.

In the revision ``mre_engine_eco`` step 4 changes for a header that is neither the first of its
stream nor a source restart. When its RTP timestamp equals the row's last RTP timestamp, jitter and
last transit are left as they were. When it differs, step 4 applies as in the base. The first header
and a source restart load last transit and last RTP timestamp as in the base, whatever their
timestamp, so a first timestamp equal to the 0 of a cleared row is still loaded. Steps 1 to 3 are
the same in both revisions.

An all-zero row, as left by the initialization sweep, therefore means that no packet has been seen,
and the first packet neither counts losses against sequence 0 nor adds its transit to the jitter.

Two headers of one stream, back to back, see each other's updates exactly as if they had been
handled one at a time, and so do a header and a statistics command in adjacent slots. In the
revision this holds for the timestamp compare too. The last RTP timestamp that a header
is compared with is the one left by every earlier header of its stream, the one directly ahead
included, and by every earlier statistics write.

Media clocks
------------

The time base is a 32-bit count of ``clk_core`` cycles. It is zero in the first cycle in which the
core is out of reset and counts every cycle after that, and the arrival times on ``hdr_in_tuser``
are meant to be counts of the same time base. Each of the eight media clocks has a 32-bit increment
register and a 64-bit accumulator, which is zero out of reset and gains the increment at every cycle.
Its upper 32 bits are the media-clock count, so the count advances at ``f_core * increment / 2^32``
(8 kHz is an increment of 32,415 at 1.06 GHz, 90 kHz one of 364,667).

For each header the engine samples the time base *T* and the stream's accumulator *M* in one cycle
and takes the age ``a = min((T - arrival) mod 2^32, 65535)``. The arrival in media-clock units is
bits ``[63:32]`` of ``(M - a * increment) mod 2^64``. While the increment has been constant since the
header arrived, this is the count that the media clock held at the arrival time, however long the
header waited in the engine.

Control port
------------

A transfer is a four-phase handshake on ``clk_ctrl``. The host raises ``ctrl_req`` with
``ctrl_write``, ``ctrl_addr`` and ``ctrl_wdata`` stable. The engine raises ``ctrl_ack``, with
``ctrl_rdata`` valid for a read. The host lowers ``ctrl_req``, and the engine lowers ``ctrl_ack``. The
host raises ``ctrl_req`` again only after ``ctrl_ack`` is low, which happens within 2 ``clk_ctrl``
cycles of ``ctrl_req`` falling. ``ctrl_rdata`` holds its value until
the next read and is 0 after a control reset. A read of an address that is not listed returns 0, and
a write to it or to a read-only register has no effect. Both are acknowledged.

Registers marked *local* are in the control domain and are acknowledged within 3 ``clk_ctrl``
cycles of ``ctrl_req`` rising. The others are in the core domain. Each of their accesses crosses to
the core and is acknowledged within 16 ``clk_ctrl`` cycles of ``ctrl_req`` rising, while the core is
ready and both clocks run at their nominal periods. A write of the table command that names a table
is executed in the next free slot ahead of any waiting header. Every other core access is executed
in the core cycle in which it is decoded, and takes no slot.

=============  ======  ======  =================================================================
Address        Access  Domain  Register
=============  ======  ======  =================================================================
``0x0000``     R       local   identity, 0x4D524531
``0x0004``     R       local   configuration: ``[4:0]`` CAM_DEPTH
``0x0008``     R       local   status: ``[0]`` core ready (out of reset and initialization)
``0x0010``     RW      local   staging word 0 (table bits ``[31:0]``)
...            RW      local   staging words 1 to 6
``0x002C``     RW      local   staging word 7 (table bits ``[255:224]``)
``0x0030``     RW      core    table command (a write is executed in the core; a read is local
                               and returns the last command written)
``0x0040``     RW      core    media-clock increment 0, and so on to ``0x005C`` for clock 7
``0x0060``     R       core    headers received
``0x0064``     R       core    headers forwarded
``0x0068``     R       core    headers dropped
``0x006C``     R       core    headers punted
``0x0070``     R       core    time base
``0x0080``     R/W1C   core    source-change flag, in the revision ``mre_engine_eco`` only (see
                               *Source-change flag*). In the base it is unlisted and reads 0.
                               The offset awaits the host interface's interrupt map.
``0x0084``     \       \       ``0x0084`` to ``0x00FF`` reserved for revisions, read as 0
``0x0100``     RW      core    relay entry 0 address bits ``[31:0]``; ``+0x4``, ``+0x8``, ``+0xC``
                               bits ``[63:32]`` to ``[127:96]``; ``+0x10`` ``[0]`` valid,
                               ``[1]`` IPv6, other bits read as 0. Entry *i* is at
                               ``0x0100 + 0x20 * i``, for *i* below CAM_DEPTH.
=============  ======  ======  =================================================================

The global counters are 32 bits, wrap, and are cleared by a core reset. Each header counts once in
headers received and once in the counter of its verdict, when it is transferred out.

Table commands
~~~~~~~~~~~~~~

The command word:

==========  ================================================================================
Bits        Field
==========  ================================================================================
``2:0``     table: 0 key bank 0, 1 key bank 1, 2 context, 3 address, 4 statistics; 5 to 7 do
            nothing
``4``       1 write, 0 read
``5``       keep latched fields (context writes only)
``25:16``   row (key banks and address table, bits ``[23:16]``) or stream index (context and
            statistics)
==========  ================================================================================

A write stores staging words 0 to 3 (or 0 to 7 for statistics) as the whole row. A read loads the
row into the same staging words and leaves the others unchanged. A context write with bit 5 set
takes the remote port, the peer port and the ``latched`` flag from the row as it stands in the
command's slot, latches of earlier headers included, and the rest from the staging words. The host
uses it to change a live stream without undoing a latch that it has not read yet.

Source-change flag
~~~~~~~~~~~~~~~~~~

The revision ``mre_engine_eco`` records at ``0x0080`` that a latched stream has received a packet
from a new source. A cause is a header whose verdict word carries reason 7 (``SOURCE_CHANGED``).

==========  ======  ==========================================================================
Bits        Access  Field
==========  ======  ==========================================================================
``0``       R/W1C   source changed. Set by a cause. Writing 1 clears it, writing 0 has no effect.
``15:1``    R       0
``25:16``   R       stream index of the first cause since the flag was last clear
``31:26``   R       0
==========  ======  ==========================================================================

A cause takes effect in the core 11 ``clk_core`` cycles after the header's input transfer, which is
before its output transfer. A cause that finds the flag clear sets it and writes its stream index.
A cause that finds the flag set changes nothing, so the index stays that of the first cause. A write
takes effect in the core cycle in which the access executes, and only bit 0 of the write data is
used. After a clear the index keeps its value until the next cause writes it. A read returns the
flag and index as they stand in the core cycle in which it executes, without a cause or clear of
that same cycle, and has no side effect.

==============================================  ==============================================
Case in one core cycle                          Result after that cycle
==============================================  ==============================================
cause, flag clear                               flag 1, index of the cause
cause, flag set                                 flag 1, index unchanged
clear, no cause                                 flag 0, index unchanged
clear and cause                                 flag 1, index of the cause
read                                            flag and index unchanged
==============================================  ==============================================

A clear and a cause in different cycles take effect in that order, so a cause after the clear
sets the flag again and one before it is cleared. A cause that finds the flag set leaves no trace
once the flag is cleared. The flag therefore tells that at least one cause arrived since the last
clear, and the index names the first of them.

Ordering
~~~~~~~~

The core handles one header, one command or one initialization row in each two-cycle slot, and
every table access of a command takes effect in its slot. Where requests meet on one row or
resource, the outcome is:

- Two headers of one stream, or of a stream and its peer: as if handled one at a time in arrival
  order, latches and statistics included.
- A header and a command on one row: in slot order. A header accepted before the command's slot
  sees the old row, and one accepted after sees the new one. A read returns the row after every
  earlier header.
- A latch and a host write of the peer row: in slot order. A write with bit 5 set keeps the latched
  peer port. A plain write replaces a peer port that a latch of the peer wrote after the host read
  the row, so after a plain write the host reads the peer row and, if the peer has latched, writes
  the peer's remote port into the row again with another plain write.
- Two ways with one key: bank 0 before bank 1, lower way first.
- A relay-entry write and headers: a header accepted after the write's acknowledge sees the new
  entry. For headers already in the engine the order is free. An entry takes five writes, so the
  host clears its valid bit first and sets it last, because headers can match an entry between the
  writes. The valid bit guards only the lookup, so before it rewrites an entry the host disables
  the streams whose egress relay index names it.
- A media-clock increment write and headers: headers accepted after the acknowledge use the new
  increment from their arrival time on. For headers already in the engine the order is free.
- A source-change clear and a cause in one core cycle: the flag stays set and takes the cause's
  stream index (see *Source-change flag*).
- A command and a reset: see *Resets*.

Resets
------

Each reset is asserted asynchronously and takes effect in its own domain within 4 cycles of that
domain's clock. Each must be held low for at least 6 ``clk_ctrl`` cycles (24 ns) with both clocks
running, which clears every pipeline and handshake that it covers. The two resets are independent
and may overlap in any way.

Core reset (``rst_core_n``):

- Within 4 ``clk_core`` cycles of ``rst_core_n`` falling, ``hdr_in_tready`` and ``hdr_out_tvalid`` are
  low, and they stay low until the core is ready. Headers still in the engine are lost. The headers
  that had left before form an unbroken prefix of the input, in order.
- After ``rst_core_n`` rises the core writes zeros to every row of every table (512 cycles), and is
  ready within 600 ``clk_core`` cycles of the rise. The table command register is in the control
  domain and keeps its value. Relay entries, increments, counters, the time base and the media-clock accumulators
  are zero. In the revision the source-change flag and its index are zero too.
- Control accesses to local registers go on during a core reset. An access to a core register that
  arrives, or is still outstanding, while the core is in reset or initializing waits and is executed
  once the core is ready. An access that was executed before the reset may be acknowledged from that
  execution, in which case the initialization erases its effect, or executed again after the
  initialization, in which case its effect stays. The host rewrites every table and register after
  a core reset, so both outcomes leave the same state.

Control reset (``rst_ctrl_n``):

- Within 4 ``clk_ctrl`` cycles of ``rst_ctrl_n`` falling, ``ctrl_ack`` is low and ``ctrl_rdata`` is 0.
  ``ctrl_req`` is ignored until the control domain is out of reset, at most 5 ``clk_ctrl`` cycles after
  ``rst_ctrl_n`` rises. A request held high across that time is then served.
- The staging words and the table command keep their values, so that a command that the core is
  executing never sees them change. A core access that was outstanding when the reset fell is
  executed at most once, and whether it was executed is free. The same is free for a cut local
  write, for the command register's copy of a cut command write, and for the staging words of a
  cut table read that executed. The host repeats a cut access.
- In the revision the source-change flag and its index are core state and keep their values. A
  read cut off by the reset is repeated and returns them, changed only by causes that arrived in
  between. A clear cut off by the reset may or may not have executed, and the host reads the flag
  before it repeats the clear, to avoid clearing a cause that arrived in between unread.
- Headers flow on unaffected.

Scan
----

In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both are 1 and both clock ports
carry the tester's clock. ``scan_in[i]`` feeds chain *i* and ``scan_out[i]`` ends it. Each
``scan_out[i]`` is the AND of the chain's last output and ``test_mode``, so it reads 0 in functional
mode and is known after reset whatever register ends the chain. Chains 0 to 14
hold the core domain, and chain 15 holds the control domain followed by core flip-flops behind a
lockup latch. No table is written while ``scan_en`` is 1.

With ``test_mode`` at 1 each reset bypasses its synchronizer, so its domain is in reset from the
first clock edge at which the port is low until the port rises. With ``scan_en`` at 0 the engine
otherwise works as in functional mode.
