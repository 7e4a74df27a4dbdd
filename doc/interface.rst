=====================
Lanier-FEC interfaces
=====================

Lanier-FEC protects four HD-SDI-over-IP channels with the sliding window
random linear code of RFC 8681 over GF(2^8). Each channel's mapper sends
source packets of up to 1,472 bytes on a 64-bit AXI4-Stream. The block puts
an RTP header in front of each packet, keeps the last eight packets of the
channel in a window, sends each packet on with its Explicit Source FEC Payload
ID, and sends one repair packet after every k source packets (k = 2 to 10).
All four channels leave on one 128-bit AXI4-Stream toward the 10GbE MAC.

This page gives what you see at the ports and registers of the top level
``lanier_fec`` and of the channel partition ``fec_channel``. You can write a
testbench and a reference model from it. The Lanier-FEC plan explains
how the design meets it.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Frequency
     - Logic it clocks
   * - ``core_clk``
     - 117.5 MHz
     - Every ingress, egress and partition port, the FIFO, the merge, the
       memory BIST controllers and the core side of every crossing.
   * - ``pclk``
     - 50 MHz
     - The APB port and the configuration registers.
   * - ``tck``
     - 10 MHz
     - The JTAG TAP.

The three clocks are asynchronous to each other. In scan shift, ``core_clk``
and ``pclk`` run at 20 MHz. The block has three modes: ``func`` (operation),
``shift`` (scan shift, ``scan_en`` = 1) and ``mbist`` (memory BIST at core
speed). ``test_mode`` is held at 1 during scan test and at 0 otherwise.

Top-level ports
===============

Every output is driven from a flop, except ``tdo_oe``, which is a flop gated
by ``test_mode``. Stream ports and the APB port are timed to their clock
(``ing*`` and ``eg_*`` to ``core_clk``, ``apb_*`` to ``pclk``), and TDI, TMS,
TDO and ``tdo_oe`` to ``tck``.

.. list-table::
   :header-rows: 1
   :widths: 30 7 9 54

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``pclk``, ``tck``
     - in
     - 1
     - Clocks.
   * - ``core_rst_n``, ``presetn``, ``trst_n``
     - in
     - 1
     - Resets, active low, asserted asynchronously. See `Resets`_.
   * - ``ingC_tdata`` (C = 0 to 3)
     - in
     - 64
     - Mapper payload of channel C.
   * - ``ingC_tkeep``
     - in
     - 8
     - Byte enables, bit i for ``tdata[8i+7:8i]``.
   * - ``ingC_tlast``
     - in
     - 1
     - Last beat of a mapper packet.
   * - ``ingC_tvalid``
     - in
     - 1
     - Beat valid.
   * - ``ingC_tready``
     - out
     - 1
     - Beat accepted.
   * - ``eg_tdata``
     - out
     - 128
     - Egress packet data.
   * - ``eg_tkeep``
     - out
     - 16
     - Byte enables, bit i for ``tdata[8i+7:8i]``.
   * - ``eg_tlast``
     - out
     - 1
     - Last beat of an egress packet.
   * - ``eg_tuser``
     - out
     - 1
     - On the last beat: the source packet was ended early. 0 on every
       other beat.
   * - ``eg_tvalid``
     - out
     - 1
     - Beat valid.
   * - ``eg_tready``
     - in
     - 1
     - Beat accepted by the MAC.
   * - ``apb_paddr``
     - in
     - 12
     - Byte address.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB4 control.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_pstrb``
     - in
     - 4
     - Write strobes, bit i for ``pwdata[8i+7:8i]``.
   * - ``apb_prdata``
     - out
     - 32
     - Read data, 0 when the access is a write or ends with an error.
   * - ``apb_pready``
     - out
     - 1
     - End of the access phase.
   * - ``apb_pslverr``
     - out
     - 1
     - Error response, valid when ``apb_pready`` is 1.
   * - ``tms``, ``tdi``
     - in
     - 1
     - JTAG, sampled on the rising edge of ``tck``.
   * - ``tdo``
     - out
     - 1
     - JTAG, changes on the falling edge of ``tck``.
   * - ``tdo_oe``
     - out
     - 1
     - Output enable of the TDO pad, 1 while ``tdo`` carries shifted data.
       See `JTAG TAP`_.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``test_mode``
     - in
     - 1
     - Scan test: opens every clock gate, keeps every SRAM disabled and
       bypasses the reset synchronizers.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - Scan chains. Chains 0 to 7 are clocked by ``core_clk``, chain 8 by
       ``pclk``. ``scan_out`` is 0 in the RTL and carries the chains once
       the flow has stitched them.

Streams
=======

Handshake
---------

Every stream port follows AXI4-Stream. A beat transfers at a rising edge of
``core_clk`` where ``tvalid`` and ``tready`` are both 1. Once ``tvalid`` is 1,
the sender keeps it and every other signal of the beat unchanged until the
beat transfers. The block never makes ``tvalid`` depend on ``tready`` in the
same cycle, and the senders that drive the block must not do so either.

Byte order is network order. Byte j of a packet lies in beat j / W at lane
j mod W, where W is 8 on a 64-bit stream and 16 on ``eg_*``, and lane i is
``tdata[8i+7:8i]``.

``tkeep``, ``tlast`` and ``tuser``
----------------------------------

``tkeep`` is all ones on every beat but the last. On the last beat it is
contiguous from bit 0 (``0x01``, ``0x03`` and so on up to all ones), and the
number of ones is the number of bytes in that beat. The block drives
``tdata`` lanes with ``tkeep`` low to 0. A mapper must follow the same rule.
Other ``tkeep`` patterns are outside this interface, and the bench must not
drive them.

``tlast`` marks the last beat of a packet. No packet is empty.

``eg_tuser`` is 1 on the last beat of a source packet that was ended early
(`Packets ended early`_) and 0 on every other beat.

Packet-level rules at the boundary
----------------------------------

A mapper packet carries 1 to 1,472 payload bytes. The block accepts a packet
on each ``ing*`` port at up to one beat a cycle.

The egress stream is packet-atomic: once the first beat of a packet has been
presented on ``eg_*``, every beat up to its ``tlast`` belongs to that packet.
``eg_tvalid`` can be low between two beats of one packet, as described in
`Egress merge`_. Within a channel, packets leave in ESI order, and each repair
packet follows the k-th source packet of its group before the next source
packet of the channel. Packets of different channels interleave at packet
boundaries only. The MAC tells the channels apart by their SSRC.

A reset of the core while a packet is in progress on a stream abandons that
packet at both ends. The mappers and the MAC's stream side must abandon their
current packet whenever ``core_rst_n`` is asserted and start again at a packet
boundary. After the reset, a mapper starts with the first beat of a new
packet, and the MAC discards the part of a packet it received without
``tlast``. The block cannot tell a packet's tail from a new packet, so a
mapper that resumes mid-packet sends a fragment that the block treats as a
new packet.

Packets and symbols
===================

Packet sizes
------------

With P mapper payload bytes (1 to 1,472), the ADU is the RTP packet of
L = 12 + P bytes (13 to 1,484).

.. list-table::
   :header-rows: 1
   :widths: 36 20 22 22

   * - Item
     - Bytes
     - 64-bit words
     - 128-bit words
   * - Mapper packet
     - P = 1 to 1,472
     - 1 to 184
     -
   * - ADU (RTP packet)
     - L = 13 to 1,484
     - 2 to 186
     -
   * - Source symbol (ADUI), E
     - 1,488
     - 186
     -
   * - Source packet on ``eg_*``
     - L + 4 = 17 to 1,488
     -
     - 2 to 93
   * - Repair packet on ``eg_*``
     - 1,508
     -
     - 95

RTP header
----------

The ingress framer builds the 12-byte header of RFC 3550, Section 5.1, in
front of every source packet. The egress framer builds the header of every
repair packet. Multi-byte fields are big-endian.

.. list-table::
   :header-rows: 1
   :widths: 10 26 32 32

   * - Byte
     - Field
     - Source packet
     - Repair packet
   * - 0
     - V = 2, P = 0, X = 0, CC = 0
     - ``0x80``
     - ``0x80``
   * - 1
     - M (bit 7), PT (bits 6 to 0)
     - M = 0, PT = source PT of ``CH_CFG``
     - M = 0, PT = repair PT of ``CH_CFG``
   * - 2 to 3
     - Sequence number
     - Source counter of the channel
     - Repair counter of the channel
   * - 4 to 7
     - Timestamp
     - Timestamp counter of the channel
     - Timestamp of the k-th source packet of the group
   * - 8 to 11
     - SSRC
     - ``CH_SSRC``
     - ``CH_REPAIR_SSRC``

Each channel has three counters, cleared by a core reset. The source counter
(16 bits) starts at 0 and counts every source packet. The repair counter
(16 bits) starts at 0 and counts every repair packet. The timestamp counter
(32 bits) starts at 0, a source packet takes its value, and it then advances
by ``CH_TS_STEP``. Every counter wraps. Packets ended early count like any
other. RFC 3550 recommends a random first sequence number and timestamp, but
this block starts both at 0 after a core reset.

The source fields (source PT, ``CH_SSRC``, ``CH_TS_STEP``) are sampled when
the first beat of the mapper packet is accepted. The repair fields (repair
PT, ``CH_REPAIR_SSRC``) are sampled when the repair packet's first beat leaves
the partition.

Source symbol
-------------

A source symbol is the ADU Information (ADUI) of RFC 8681, Section 3.2: the
flow ID byte F, the 16-bit ADU length L, the ADU and zero padding up to
E = 1,488 bytes. F and L are never sent. Only the repair symbols depend on
them.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - ADUI byte j
     - Content
     - Value
   * - 0
     - F
     - Flow ID of ``CH_CFG``, sampled at the first packet of the group
   * - 1
     - L[15:8]
     - ADU length, high byte
   * - 2
     - L[7:0]
     - ADU length, low byte
   * - 3 to L + 2
     - ADU
     - ADU byte j - 3
   * - L + 3 to 1,487
     - Padding
     - 0

Source packet
-------------

A source packet is the ADU followed by the Explicit Source FEC Payload ID of
RFC 8681, Section 4.1.2, appended after the last ADU byte as RFC 6363,
Section 5.3, places it.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Byte offset
     - Content
   * - 0 to 11
     - RTP header
   * - 12 to L - 1
     - Mapper payload bytes 0 to P - 1
   * - L to L + 3
     - ESI, 32 bits, big-endian

Repair packet
-------------

A repair packet is an RTP header, the Repair FEC Payload ID of RFC 8681,
Section 4.1.3, and the repair symbol, in the order of RFC 6363, Section 5.4.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Byte offset
     - Field
     - Value
   * - 0 to 11
     - RTP header
     - See `RTP header`_
   * - 12 to 13
     - Repair_Key
     - Repair key of the channel, big-endian
   * - 14
     - DT (bits 7 to 4), NSS[11:8] (bits 3 to 0)
     - DT of the group, NSS high bits (0)
   * - 15
     - NSS[7:0]
     - Number of source symbols in the window
   * - 16 to 19
     - FSS_ESI
     - ESI of the first source symbol in the window, big-endian
   * - 20 to 1,507
     - Repair symbol
     - Repair symbol bytes 0 to 1,487

Encoding
--------

Each channel numbers its source packets with a 32-bit ESI that starts at 0
after a core reset and counts every source packet, those ended early
included. A channel's source packets form groups of k. The group size k,
the DT and the flow ID are sampled once, when the first beat of the group's
first packet is accepted, from ``CH_CFG`` (a ratio outside 2 to 10 is clamped
to that range). The first group starts with the first packet after a core
reset or a window clear, and each later group with the packet after the k-th
of the one before.

When the k-th packet of a group has been stored, a repair is due over the
window. The window is the last NSS source packets up to and including that
k-th packet, where NSS is the number of packets stored since the last core
reset or window clear, at most 8. FSS_ESI is the ESI of the oldest of them. The
16-bit repair key starts at 0 after a core reset, and each repair takes the
current value and then adds 1.

The repair symbol is, byte by byte, the sum over i = 0 to NSS - 1 of
cc[i] times ADUI byte j of the source packet with ESI FSS_ESI + i (modulo
2^32), in
GF(2^8) with the polynomial x^8 + x^4 + x^3 + x^2 + 1 (RFC 8681,
Section 3.7). The coefficients cc[i] are those of RFC 8681, Section 3.6, for
m = 8, with the TinyMT32 generator of RFC 8682, Section 2, seeded with the
repair key. With DT = 15 every coefficient is a nonzero draw of the low
eight bits. With DT below 15 a coefficient first draws the low four bits,
and is a nonzero draw of the low eight bits when that value is at most DT,
or 0 otherwise. The block always draws eight coefficients in order and uses
the first NSS, which gives the same values as a draw of NSS.

A receiver needs FEC Encoding ID 10 (RFC 8681, Section 4.1.1.1) and an
encoding symbol length E of 1,488 bytes in the FEC-Scheme-Specific
Information (Section 4.1.1.2), and must know that the window holds at most
eight source symbols. The host signals these out of band.

Channel behaviour at the ports
==============================

Ingress
-------

``ingC_tready`` is 0 while the core is in reset, while channel C is disabled
(from the end of the mapper packet in progress), during a memory BIST run,
and whenever the channel cannot take the beat. A channel takes beats at the
line rate of 1.5 Gb/s (one 1,472-byte packet every 922 ``core_clk`` cycles)
and can take bursts of up to one beat a cycle. With all four channels offered
1,500 Mb/s of payload and the egress sink at 10 Gb/s, every channel accepts
at least 1,485 Mb/s.

A channel holds its ingress for a while in these cases, which are part of
normal operation:

* A new packet goes to the slot of the packet eight ESIs older, and waits
  until that packet has been sent.
* While a repair is due or running, a word of a slot in its window is not
  overwritten before the repair has read it.
* The last beat of a group's k-th packet waits until the previous repair has
  read all its words.
* Past word 125 of a repair symbol, the repair reads the window ahead of
  ingress writes while the egress is taking it.

Packets ended early
-------------------

A channel ends a source packet early in the two cases below. It then
accepts and drops the rest of the mapper packet up to and including its
``tlast`` beat at one beat a cycle. The first beat after a stall may wait one
cycle.

* Over-long: the beat that holds payload byte 1,471 (the 1,472nd) does not
  have ``tlast``. The packet is ended with exactly 1,472 payload bytes.
* Stalled: ``ingC_tvalid`` is 0 for more than ``CH_STALL_LIMIT`` consecutive
  ``core_clk`` cycles after the first beat of a packet has been accepted and
  before its ``tlast`` beat has been. The packet is ended with the bytes
  accepted so far. A limit of 0 turns the check off. A limit that reaches
  the core during a stall already longer than it ends that packet only when
  the stall has lasted more than the limit plus 65,536 cycles.

A packet ended early is a normal source packet in every other way. It gets a
header, an ESI and a place in the window, repairs cover it, and it counts in
``CH_SOURCE_COUNT`` and in ``CH_ERROR_COUNT``. Its last beat on ``eg_*`` has
``eg_tuser`` set.

Enable and window clear
-----------------------

Clearing bit C of ``CTRL`` disables channel C. The channel finishes the
mapper packet in progress and then holds ``ingC_tready`` low. Everything it
has accepted is still sent, a repair that is due included, and a group that
is not complete waits until the channel is enabled again.

Writing 1 to bit C of ``CLEAR`` empties the window of channel C at the next
packet boundary on its ingress. A repair already due keeps its window. The
group in progress is dropped without a repair, the next packet starts a new
group, and NSS counts again from 1. ESI, repair key and the RTP counters go
on.

Latency
-------

When nothing is queued, framed, stored or due on any channel, this one
included, and ``eg_tready`` is 1, the first beat of a source packet appears
on ``eg_*`` at most 12 ``core_clk`` cycles after the first beat of its mapper
packet has been accepted on ``ing*``. The bench measures this as
``first_word_cycles``.

Egress merge
============

Each channel has a queue of 64 words of 128 bits in the egress FIFO, less
than any packet but the shortest, so a packet starts while part of it is
still in the window. The merge grants ``eg_*`` to one packet at a time. A
channel's packet at the head of its queue is eligible when one of these
holds:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Packet
     - Eligible when
   * - Stored source
     - Its ADU is wholly in the window, and its queue holds at least half of
       its 128-bit words (rounded up) or its last word.
   * - Repair
     - Its queue is full (64 words) or holds its last word.
   * - Any source
     - Its first word is queued and every other channel is idle: its queue
       and framer are empty and its partition has nothing stored or due that
       has not started (``out_idle``).

When ``eg_*`` is free, the merge grants the eligible channel that comes first
in the order C + 1, C + 2, C + 3, C, where C is the channel granted last
(channel 3 after reset). A granted packet is sent to its ``tlast`` before the
next grant. The thresholds are set so that a stored source packet or a
repair finishes within its line time at 10 Gb/s (the plan derives the
margins), but the interface does not promise it: ``eg_tvalid`` can fall
between the beats of any packet, and does so for a packet started under the
idle rule, which is sent as it arrives.

Registers
=========

APB rules
---------

The APB port is APB4 on ``pclk``. Every register is a 32-bit word at an
address whose two low bits are 0. Writes honour ``apb_pstrb``: a byte lane
whose strobe is 0 keeps its value. Reserved bits read as 0 and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Access
     - Response
   * - Read or write of a configuration register, or of ``ID``
     - No wait state.
   * - Read of ``STATUS``, a counter or ``BIST_FAIL``
     - Up to 12 wait states while the value is fetched from the core. A
       counter reads as its value at one ``core_clk`` edge during the
       access. While the core is in reset, ``STATUS`` answers at once.
   * - Any access to a register other than ``ID`` and ``STATUS`` while
       ``STATUS[0]`` is 1
     - ``pslverr`` = 1, a write has no effect, read data 0.
   * - Write to a read-only register (``ID``, ``STATUS``, ``BIST_FAIL``,
       counters)
     - No effect, no error.
   * - Access to an address that is not in the map, or whose two low bits
       are not 0
     - ``pslverr`` = 1, a write has no effect, read data 0.
   * - Read of ``CLEAR``
     - Reads 0, no error.
   * - Any other access, an error or a write to a read-only register
       included
     - No wait state.

A read that meets a core reset ends with ``pslverr``, or returns the value
from before the reset or from after it.

Register map
------------

The registers of channel C (0 to 3) are at B plus the offset given, where
B = 0x100 + 0x20 x C.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 16 42

   * - Offset
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C46_0102
     - Block identifier. [31:16] part number 0x4C46, [15:8] major and
       [7:0] minor number of the release that introduced the RTL.
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0000
     - [3:0] channel enable, bit C for channel C.
   * - 0x008
     - ``STATUS``
     - RO
     - Live
     - See `STATUS`_.
   * - 0x00C
     - ``CLEAR``
     - WO
     - 0x0000_0000
     - [3:0] writing 1 to bit C clears the window of channel C.
   * - 0x010
     - ``BIST_CTRL``
     - RW
     - 0x0000_0000
     - [0] write 1 to start, reads 1 while the request is on its way to
       the core. [1] add the functional-port pass.
   * - 0x014
     - ``BIST_FAIL``
     - RO
     - 0x0000_0000
     - [19:0] sticky failure of each SRAM. Bit 4C + B is bank B of channel
       C, bit 16 + F is FIFO slice F.
   * - B + 0x00
     - ``CH_CFG``
     - RW
     - 0x6160_00F2
     - [3:0] ratio k, [7:4] DT, [15:8] flow ID, [22:16] source PT,
       [30:24] repair PT.
   * - B + 0x04
     - ``CH_SSRC``
     - RW
     - 0x0000_0000
     - Source SSRC.
   * - B + 0x08
     - ``CH_REPAIR_SSRC``
     - RW
     - 0x0000_0000
     - Repair SSRC.
   * - B + 0x0C
     - ``CH_TS_STEP``
     - RW
     - 0x0000_0000
     - Timestamp step per source packet.
   * - B + 0x10
     - ``CH_STALL_LIMIT``
     - RW
     - 0x0000_0000
     - [15:0] mid-packet stall limit in ``core_clk`` cycles, 0 for none.
   * - B + 0x14
     - ``CH_SOURCE_COUNT``
     - RO
     - 0x0000_0000
     - Source packets whose ``tlast`` has left on ``eg_*``.
   * - B + 0x18
     - ``CH_REPAIR_COUNT``
     - RO
     - 0x0000_0000
     - Repair packets whose ``tlast`` has left on ``eg_*``.
   * - B + 0x1C
     - ``CH_ERROR_COUNT``
     - RO
     - 0x0000_0000
     - Source packets ended early whose ``tlast`` has left on ``eg_*``.

``ID`` reads 0x4C46_0102 in release 1.2. Releases 1.0 and 1.1 share one RTL
and both read 0x4C46_0100.

The reset value of ``CH_CFG`` is ratio 2, DT 15, flow ID 0, source PT 96 and
repair PT 97. ``CH_CFG`` keeps the ratio as written, and the channel clamps
it when it uses it. The counters are 32 bits wide, wrap, and are cleared by a
core reset. ``BIST_FAIL`` keeps its bits until the next BIST start or core
reset.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Meaning
   * - 0
     - The core is in reset, as seen through a two-flop synchronizer on
       ``pclk``. It rises by the 3rd ``pclk`` edge after ``core_rst_n``
       falls and falls by the 4th edge after it rises. A ``STATUS`` read
       whose setup phase ends after that edge shows the change. Core-side
       accesses end with ``pslverr`` while it is 1.
   * - 1
     - A configuration transfer is in flight or waiting.
   * - 2
     - BIST busy, from an accepted start until the run ends.
   * - 3
     - BIST done, set at the end of a run and kept until the next start.
   * - 4
     - BIST pass, valid when bit 3 is 1: no SRAM failed.

Configuration transfer
----------------------

``CTRL``, ``CH_CFG``, ``CH_SSRC``, ``CH_REPAIR_SSRC``, ``CH_TS_STEP``,
``CH_STALL_LIMIT``, ``BIST_CTRL`` and the ``CLEAR`` and start requests reach
the core as one bundle by a handshake. The bundle is sent after every change,
and again whenever the core reports that it has been reset, so the core
always ends up using what the registers show. A register write completes at
once. The core uses the new value at most 16 ``pclk`` cycles after the write
completes, and ``STATUS[1]`` is 1 until then. When the value applies within
the traffic is given in `Channel behaviour at the ports`_: ratio, DT and flow
ID at the next group, source fields at the next packet, enables at packet
boundaries, and the stall limit from the cycle in which it reaches the core,
also within a packet. A write taken while the core is in reset, or before
``STATUS[0]`` shows the reset, is sent when the reset ends.

JTAG TAP
========

The TAP on ``tck`` and ``trst_n`` has the controller state machine of IEEE
Std 1149.1 (the clause on the TAP controller), an instruction register, the
bypass and device identification registers, and two private data registers
for memory BIST. It has no boundary-scan register, so it provides none of
the standard's boundary-scan instructions. Data shift in at ``tdi`` into the
most significant bit and out at ``tdo`` from bit 0. ``tdo`` changes on the
falling edge of ``tck`` and is 0 outside Shift-IR and Shift-DR.

``tdo_oe`` is the enable of the TDO pad, which must drive the pin while
``tdo_oe`` is 1 and leave it at high impedance otherwise, as the standard
asks. It changes on the same falling edge of ``tck`` as ``tdo``: it is 1
after a falling edge in Shift-IR or Shift-DR and 0 after a falling edge in
any other state, so it stays 1 until the falling edge in Exit1-IR or
Exit1-DR. ``trst_n`` low forces it to 0 at once, without a ``tck`` edge.
While ``test_mode`` is 1, ``tdo_oe`` is 0 whatever the state of the
controller, so scan test never enables the TDO pad, either in shift
(``scan_en`` = 1) or in capture (``scan_en`` = 0). The TAP is outside the
scan chains, and ``tdo`` keeps following the controller in scan test. In
memory BIST ``test_mode`` is 0, and ``tdo_oe`` behaves as in operation.

The instruction register has 4 bits. Capture-IR loads 0001 (the two low bits
are 01, as the standard requires). Update-IR makes the shifted code current.
Test-Logic-Reset selects IDCODE.

.. list-table::
   :header-rows: 1
   :widths: 18 10 16 56

   * - Instruction
     - Code
     - Register
     - Capture-DR and Update-DR
   * - IDCODE
     - 0001
     - 32 bits
     - Capture loads the IDCODE value. Update has no effect.
   * - MBIST_CTRL
     - 1000
     - 2 bits
     - Capture loads 00. Update with bit 0 = 1 requests a BIST start, with
       the functional-port pass when bit 1 = 1.
   * - MBIST_STATUS
     - 1001
     - 23 bits
     - Capture loads [19:0] fail (as ``BIST_FAIL``), [20] busy, [21] done,
       [22] pass. Update has no effect.
   * - BYPASS
     - 1111 and every unused code
     - 1 bit
     - Capture loads 0.

The IDCODE value is 0x24C4_6FFF:

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Value
     - Field
   * - 31 to 28
     - 0x2
     - Version: the RTL revision
   * - 27 to 12
     - 0x4C46
     - Part number
   * - 11 to 1
     - 0x7FF
     - Manufacturer identity
   * - 0
     - 1
     - Fixed at 1

The manufacturer field is not a real JEDEC JEP106 assignment. Its low seven
bits are 0x7F, the JEP106 continuation code, which is never assigned as an
identity in any bank, and its bank bits are 0xF. It is also not the value
00001111111, which IEEE 1149.1 reserves. A product that carries the block
replaces it with its maker's code.

The version field counts the revisions of the RTL. It is 1 for the RTL of
releases 1.0 and 1.1, which is the same, and 2 for release 1.2, so a
revision that does not change the RTL keeps the IDCODE. The ``ID`` register
gives the release instead (`Register map`_).

Memory BIST
===========

The BIST tests all 20 SRAMs at once: the four banks of each channel
partition and the four slices of the egress FIFO. Each of the five
controllers runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1
w0, down r0) at one operation a cycle with all-zero and all-one data, first
through each SRAM's BIST port and then, when asked, once more through its
functional port.

Through APB
-----------

#. Write 0 to ``CTRL`` so that every channel stops at a packet boundary.
#. Write ``BIST_CTRL`` with bit 0 = 1, and bit 1 = 1 for the functional-port
   pass.
#. Poll ``STATUS`` until bit 1 is 0 and bit 3 (done) is 1, then read bit 4
   (pass) and ``BIST_FAIL``. Bit 1 stays 1 until the start has reached the
   core, and until then bits 3 and 4 can still show the previous run.
#. Enable the channels again through ``CTRL``.

Through the TAP
---------------

#. Make sure every channel is disabled (``CTRL`` is 0 after ``presetn``).
#. Load MBIST_CTRL into the instruction register, shift in bit 0 = 1 and
   bit 1 = 1 for the functional-port pass (or 0 without it), and pass
   through Update-DR.
#. Load MBIST_STATUS and capture and shift it until bit 21 (done) is 1. Bit
   22 is pass, and bits 19 to 0 are the failing SRAMs.

Run
---

The core accepts a start only when every channel is disabled and no run is
busy. Otherwise it drops the start without an error response, and
``STATUS[2]`` stays 0. An accepted start sets
busy and clears done. Pass and the failure flags keep the last run's values
for 48 more ``core_clk`` cycles and are then cleared, so that a TAP capture
that shows done shows the pass and failure flags of the run that set it. The
run then waits until the ingress and egress paths have drained (no packet in
any framer, partition, queue or on ``eg_*``), so it cannot start while the MAC
holds ``eg_tready`` low in mid-packet. Each pass takes 5,120 operations on the
banks (10 operations on 512 addresses) and 2,560 on the FIFO, and ends at
most 5,200 ``core_clk`` cycles after it starts, so a run with both passes
ends within 10,400 cycles of the drain. At the end the core clears every
window and queue as a window clear does, so the group in progress is dropped
and NSS counts again from 1. It sets done, and sets pass when no SRAM
failed. No packet leaves during a run, and the window contents from before
the run are gone.

The failure bits come through synchronizers, so read them after done is 1,
when they no longer change.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - ``eg_*``
     - Eligible packets of the four channels
     - Round robin from the channel after the last granted, one whole
       packet at a time (`Egress merge`_).
   * - Egress FIFO write port, one 128-bit word a cycle
     - The four egress framers
     - The channel that holds the current ``eg_*`` grant first, so its
       queue refills at the rate of its partition. The others then in
       round robin from the channel after the one served last.
   * - A window bank port, one access a cycle
     - BIST, repair array (all four banks), ingress write, forward read
     - Fixed priority, highest first: BIST, the repair array when urgent,
       the ingress write, the forward read, and the repair array. The array is
       urgent when the next symbol word it reads is past word 125 and its
       output has room for every word in flight. The room condition stops
       it, and so ends the urgency, while ``out_tready`` holds the repair
       back. An ingress write and a forward read to different
       banks both proceed. The array proceeds only when it has all four
       banks.
   * - Word w of a window slot
     - Ingress write, repair read of the same word
     - While a repair is due or running, the write waits until the repair
       has read that word.
   * - A window slot
     - A new packet, the packet eight ESIs older
     - The new packet waits until the older one has been sent.
   * - The repair set
     - The repair running, the next group's k-th packet
     - The last beat of that packet waits until the running repair has read
       all its words.
   * - BIST control
     - An APB start and a TAP start
     - The first to reach the core starts the run, and a later one is
       dropped while it is busy. Two that arrive in the
       same ``core_clk`` cycle start one run, with the functional-port pass
       when either asked for it. Both ports read the same status.
   * - Configuration registers
     - An APB write and a transfer in flight
     - The write completes at once. The transfer in flight carries the old
       values, and a new transfer follows it (`Configuration transfer`_).
   * - ``CTRL`` enables
     - An APB write and a BIST run
     - The write is stored, and the core keeps every channel disabled until
       the run has ended.
   * - A counter
     - Its increment and an APB read
     - The read returns the value before or after the increment. The order
       is free.
   * - BIST status
     - An APB read and a TAP capture
     - Independent, the order is free.

Resets
======

No port accepts a transfer while the logic behind it is in reset:
``ing*_tready``, ``in_tready`` and ``eg_tvalid`` are 0 during a core reset,
``apb_pready`` is 0 during ``presetn``, and the TAP is held in
Test-Logic-Reset during ``trst_n``.

Each reset is asserted asynchronously. ``core_rst_n`` and ``presetn`` are
released through a two-flop synchronizer on their clock, which
``test_mode`` bypasses, and ``trst_n`` resets the TAP directly. All flops are
cleared while their reset is asserted, except those that hold a word for
another clock: the configuration bundle and the counter select on ``pclk``,
the counter and BIST snapshot on ``core_clk`` and the functional-pass choice
on ``tck``. These keep their value, so that a reset of the sending side never
changes a word while the other side takes it. The SRAM contents are not
cleared, but no packet ever uses a word written before a reset.

Effect of each reset
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Port or state
     - ``core_rst_n`` alone
     - ``presetn`` alone
     - ``trst_n`` alone
   * - ``ing*_tready``
     - 0 at once. For a channel that the configuration enables, rises
       again between the 3rd and the 16th ``core_clk`` edge after the
       release, provided ``presetn`` is high.
     - Unchanged. After the release the reset ``CTRL`` reaches the core and
       every channel stops at its next packet boundary.
     - Unchanged.
   * - ``eg_*``
     - ``eg_tvalid`` 0 at once and the packet in progress is cut off
       without ``tlast``. Other outputs 0.
     - Traffic continues. Everything already accepted is still sent.
     - Unchanged.
   * - Core state
     - Windows, queues, framers, counters, ESIs, repair keys, RTP counters
       and BIST cleared. A BIST run is abandoned.
     - Keeps the configuration it holds until the resent one arrives. A
       transfer that meets the reset delivers its bundle whole or not at
       all.
     - Unchanged. A BIST run goes on.
   * - APB
     - ``ID`` and ``STATUS`` answer. Every other register ends with
       ``pslverr`` while ``STATUS[0]`` is 1. After the release the whole
       configuration is sent again.
     - ``pready``, ``pslverr`` and ``prdata`` 0. Registers go to their reset
       values, and the configuration is sent after the release and is in
       force within 18 ``pclk`` cycles of the release.
     - Unchanged.
   * - JTAG
     - MBIST_STATUS shows the cleared state from the 3rd ``tck`` edge after
       the assertion.
     - Unchanged.
     - TAP in Test-Logic-Reset with IDCODE selected, ``tdo`` and
       ``tdo_oe`` 0.

When several resets overlap, each has the effect given for it, and they may
end in any order. Once every reset has ended and the configuration has been
sent, the block is in the same state as after a reset of all three followed
by the register writes made since.

Accesses after a reset
----------------------

An APB access that starts in the first ``pclk`` cycle after ``presetn``
rises is held with ``pready`` at 0 until the reset synchronizer has released
the register block, and then completes as the same access would at any later
time, with the usual wait states for a value fetched from the core.

After ``core_rst_n`` rises, an access to a core-side register ends with
``pslverr`` until ``STATUS[0]`` falls, by the 4th ``pclk`` edge. A mapper
beat offered in the first ``core_clk`` cycle after the release waits,
because ``ing*_tready`` rises no earlier than the third edge.

The TAP is reset directly by ``trst_n``, as IEEE 1149.1 describes, and
follows TMS from the first rising edge of ``tck`` after ``trst_n`` rises.
Release ``trst_n`` at a falling edge of ``tck`` so that the rising edge after
it meets the flops' recovery time.

Minimum lengths
---------------

A reset must be held long enough that its own domain clears, that the
logic watching it synchronously sees it at a clock edge, and that every
other domain that exchanges a handshake with it has seen it through its
synchronizer by the time it ends. A level crossing a two-flop synchronizer
and the state register behind it is seen within three edges of the far
clock, and one more period covers the unknown phase, so a far domain needs
four of its periods.

.. list-table::
   :header-rows: 1
   :widths: 14 46 18 22

   * - Reset
     - Must reach
     - Longest need
     - Minimum
   * - ``core_rst_n``
     - Its own flops (at once), the mappers and the MAC (two ``core_clk``
       edges, 17 ns), the ``pclk`` side of the configuration and read
       handshakes (four ``pclk`` periods, 80 ns), the ``tck`` side of the
       BIST request and status (four ``tck`` periods, 400 ns)
     - ``tck``
     - 400 ns (47 ``core_clk`` cycles)
   * - ``presetn``
     - Its own flops and the APB master (two ``pclk`` edges, 40 ns), the
       core side of the configuration and read handshakes (four
       ``core_clk`` periods, 34 ns)
     - ``pclk``
     - 40 ns
   * - ``trst_n``
     - The TAP and the tester that drives it on ``tck`` (two ``tck``
       periods, 200 ns), the core side of the BIST request (four
       ``core_clk`` periods, 34 ns)
     - ``tck``
     - 200 ns
   * - All three
     - Each its own
     - ``tck``
     - Each as above, 400 ns for the group

These lengths assume that every clock runs during the reset.

Partition ``fec_channel``
=========================

The channel partition is hardened once and placed four times (``u_channel0``
to ``u_channel3``). Its only clock is ``core_clk``, and its reset comes from
the top's core reset synchronizer, so it is released synchronously. Every
output is driven from a flop, and every input reaches flops through at most
a few levels of logic. The parameter ``LANES`` (16 or 32, set to 32) does not
change the ports.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 63

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Clock.
   * - ``core_rst_n``
     - in
     - 1
     - Reset from the top, asserted asynchronously, released synchronously.
   * - ``in_tdata``
     - in
     - 64
     - ADU stream from the ingress framer, ADU byte j in beat j / 8.
   * - ``in_tkeep``
     - in
     - 8
     - Byte enables.
   * - ``in_tlast``
     - in
     - 1
     - Last beat of the ADU.
   * - ``in_tuser``
     - in
     - 18
     - Early end on the last beat, settings and window clear on the first
       beat, see `Input user field`_.
   * - ``in_tvalid``, ``in_tready``
     - in, out
     - 1
     - Handshake.
   * - ``out_tdata``
     - out
     - 64
     - Output stream: a source packet's ADU, or a repair symbol.
   * - ``out_tkeep``
     - out
     - 8
     - Byte enables, all ones on every beat of a repair.
   * - ``out_tlast``
     - out
     - 1
     - Last beat of the packet.
   * - ``out_tuser``
     - out
     - 66
     - Packet metadata, see `Output metadata`_.
   * - ``out_tvalid``, ``out_tready``
     - out, in
     - 1
     - Handshake.
   * - ``out_stored``
     - out
     - 1
     - The current packet is wholly in the window, or is a repair.
   * - ``out_bytes``
     - out
     - 11
     - Length of the current packet while ``out_stored`` is 1: L for a
       source packet, 1,488 for a repair.
   * - ``out_idle``
     - out
     - 1
     - No current packet, and nothing stored or due that has not started on
       ``out_*``.
   * - ``cfg_enable``
     - in
     - 1
     - Channel enabled. The top ties it to 1, since its ingress framer
       applies the channel's enable at the mapper's packet boundary.
   * - ``mbist_en``
     - in
     - 1
     - The partition is in memory BIST, functional requests are blocked.
   * - ``mbist_valid``
     - in
     - 1
     - A March operation this cycle, on all four banks.
   * - ``mbist_write``
     - in
     - 1
     - 1 write, 0 read and compare.
   * - ``mbist_addr``
     - in
     - 9
     - Bank address.
   * - ``mbist_data``
     - in
     - 1
     - Data background: written to all 64 bits, expected on all 64 bits.
   * - ``mbist_port``
     - in
     - 1
     - 0 the BIST port, 1 the functional port through the test multiplexer.
   * - ``mbist_fail_clear``
     - in
     - 1
     - One-cycle pulse: clear the failure flags.
   * - ``mbist_fail``
     - out
     - 4
     - Sticky compare failure of each bank.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan control.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Four scan chains, ``scan_out`` 0 until stitched.

Input and output streams
------------------------

``in_*`` carries ADUs of 13 to 1,484 bytes with the stream rules above.
``in_tready`` is 0 in reset, while ``mbist_en`` is 1, from the end of the
current packet while ``cfg_enable`` is 0, and in the hold cases of
`Ingress`_. It follows ``mbist_en`` and ``cfg_enable`` one cycle late.
After the release of ``core_rst_n``, ``in_tready`` rises at the
third rising edge of ``core_clk`` (the first with ``test_mode`` at 1, which
bypasses the partition's reset synchronizer). In the cycle after
``out_idle`` is 1, ``in_tready`` is 1 unless ``mbist_en`` was 1 or
``cfg_enable`` was 0 at a packet boundary.

``out_*`` carries the packets in ESI order, each repair right after the k-th
source packet of its group. A source packet is its ADU exactly as it came in
on ``in_*``. A repair is its 186-word symbol. A packet is sent as it arrives
while ``out_*`` is free (cut-through), and otherwise from the window once it
is stored. ``out_tvalid`` is 0 in reset and while ``mbist_en`` is 1.

A source packet that finds the partition idle (``out_idle`` at 1) presents
its first beat in the second cycle after that beat is accepted on ``in_*``.
No beat is presented earlier than that after its handshake. While
``out_tready`` stays 1, the beats of a repair after beat 125 follow each
other at most two cycles apart at 32 lanes and four at 16, whatever the
ingress does.

Input user field
----------------

The ingress framer samples the ratio, DT and flow ID of ``CH_CFG`` when it
accepts the first beat of a mapper packet, and sends them with the packet's
first beat on ``in_*``. A window clear that reaches the framer while a mapper
packet is in progress, or between packets, flags the first beat of the next
packet accepted. Bits 17 to 1 are 0 on every other beat.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Beat
     - Content
   * - [0]
     - Last
     - The packet was ended early. 0 on other beats.
   * - [4:1]
     - First
     - Ratio k as written in ``CH_CFG``. The partition clamps it to 2 to 10.
   * - [8:5]
     - First
     - DT.
   * - [16:9]
     - First
     - Flow ID.
   * - [17]
     - First
     - Window clear. The window is emptied before this packet, and the group
       in progress is dropped.

The partition takes ratio, DT and flow ID from the first beat of a group's
first packet and ignores them on the group's other packets. A packet that
waits in the framer or in the partition therefore keeps the settings of its
own first beat. A flagged packet starts a new group, as
`Enable and window clear`_ describes.

Output metadata
---------------

``out_tuser`` holds the same value on every beat of a packet, except bit 1.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Bits
     - Source packet
     - Repair
   * - [0]
     - 0
     - 1
   * - [1]
     - On the last beat: ended early. 0 on other beats.
     - 0
   * - [33:2]
     - ESI
     - FSS_ESI
   * - [49:34]
     - 0
     - Repair key
   * - [53:50]
     - 0
     - DT
   * - [65:54]
     - 0
     - NSS

``out_stored``, ``out_bytes`` and ``out_idle`` are outside the handshake.
The current packet is the one whose first beat is presented on ``out_*``,
from that cycle until its ``tlast`` transfers. ``out_stored`` rises at most
once for each packet and does not fall before its ``tlast`` transfers. It is
1 from the first beat for a repair and for a source packet whose ``tlast``
was written before its first beat was presented, and it
rises once its ``tlast`` has been written to the window for any other
source packet. With no current packet it is 0. ``out_bytes`` is valid while ``out_stored`` is 1.
``out_idle`` falls in the cycle after a beat is accepted on ``in_*``, and
rises once every packet accepted and every repair due has had its ``tlast``
transferred on ``out_*``.

Outputs outside a transfer
--------------------------

Every output has a defined value in every cycle. The table gives the values
between transfers. The output queue that it refers to has eight entries,
used in turn. Every beat passes through it except a source beat that goes
straight to the output register in the cycle after it is written to the
window. Such a beat is presented in the second cycle after its handshake on
``in_*``, or, when it was accepted as a memory test ends, in the cycle after
the collars release the banks (`Memory-test port`_).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Output
     - Value
   * - ``out_tdata``, ``out_tkeep``, ``out_tlast`` while ``out_tvalid`` is 0
     - The contents of the queue entry that is used next: the beat that went
       through the queue eight queue beats before, also in the cycle after a
       new beat is written to that entry, or 0 while fewer than eight beats
       have gone through it since the reset. From a reset until the first
       beat they are therefore 0.
   * - ``out_tuser`` while ``out_tvalid`` is 0
     - The value of the last beat presented, bit 1 included. From a reset
       until the first beat, bits 33:2 are all ones and the other bits 0.
   * - ``out_stored``
     - 0 in reset and with no current packet. For a source packet it rises
       in the cycle after its ``tlast`` beat is written to the window, so no
       earlier than the second cycle after that beat is accepted on
       ``in_*``, and it is 1 on the packet's last beat.
   * - ``out_bytes`` while ``out_stored`` is 0
     - 0 in reset, otherwise free. Only its value while ``out_stored`` is 1
       has a meaning.
   * - ``out_idle``
     - 0 in reset. After the release it rises at the same edge as
       ``in_tready`` would, whatever ``cfg_enable`` is. It is 0 in the cycle
       after the first beat of a packet is accepted, and rises in the second
       cycle after the ``tlast`` of a source packet transfers, or in the
       cycle after the ``tlast`` of a repair, when nothing else is accepted
       or due.
   * - ``mbist_fail``
     - 0 in reset. A bank's bit rises as `Memory-test port`_ gives after a
       read that does not match, and stays 1 until ``mbist_fail_clear`` or a
       reset clears it.
   * - ``scan_out``
     - 0 in the RTL, the last flop of each chain once the chains are
       stitched.

Configuration input
-------------------

``cfg_enable`` is static between changes and is sampled at packet
boundaries on ``in_*``.

Memory-test port
----------------

Each bank's collar registers the ``mbist_*`` inputs once on entry. A read
presented in cycle t through the BIST port is registered by the collar at
the end of cycle t and sampled by the macro at the end of cycle t + 1, its
data is on the bank output register in cycle t + 3, and a failure shows on
``mbist_fail`` in cycle t + 5. The functional port adds the bank's input
register, so there each step is one cycle later and a failure shows in
cycle t + 6. Writes and reads keep their order, so a read may be followed by
a write to the same address in the next cycle.

The SRAM needs one idle cycle before and after its BIST enable changes.
When ``mbist_en`` or ``mbist_port`` changes so that the BIST port is
selected or released (``mbist_en`` at 1 with ``mbist_port`` at 0, or no
longer so), the collars ignore every command presented in the cycle of the
change and in the four cycles after it. The controller keeps
``mbist_valid`` at 0 for at least three cycles before each change of
``mbist_en`` or ``mbist_port`` and in that cycle and the four after it.
``mbist_fail_clear`` clears the flags from the second cycle after the pulse.

The collars hold the banks from the cycle after ``mbist_en`` rises. When it
falls, they release them in the second cycle after the first cycle with
``mbist_en`` at 0, or in the sixth when ``mbist_port`` was 0. A beat
accepted before the release waits at the partition's input until then.
