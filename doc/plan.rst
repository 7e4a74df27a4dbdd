================
Lanier-FEC plan
================

Lanier-FEC is the FEC encapsulator of a four-channel HD-SDI-over-IP
contribution encoder. Each channel's SDI mapper sends source packets of up to
1,472 bytes at about 1.5 Gb/s on a 64-bit AXI4-Stream. The block turns every
source packet into an RTP packet carrying its Explicit Source FEC Payload ID,
adds one repair packet after every two to ten source packets, and merges the
four channels onto one 128-bit AXI4-Stream toward the 10GbE MAC. Repairs use
the sliding window random linear code of RFC 8681 over GF(2^8).

The design is built in IHP SG13G2 at 117.5 MHz (8.51 ns). One channel
partition, ``fec_channel``, is hardened once and placed four times
(``u_channel0`` to ``u_channel3``) under the top level ``lanier_fec``, which
holds the framing, the egress merge, the registers, the TAP and the memory
BIST. The ports, packet formats and registers are specified in
Lanier-FEC interfaces. This page explains how the design meets them, and
derives its main sizes and margins.

Data flow
=========

A mapper packet enters at ``ingC_*``. The ingress framer puts a 12-byte RTP
header in front of it, which turns the payload into the ADU, and checks its
length and its gaps. The partition writes the ADU into its window and sends
it on ``out_*``, either as it arrives or later from the window. After every
k-th packet of a group it computes a repair symbol over the window and sends
it on ``out_*`` too. The egress framer appends the ESI to a source packet,
or puts an RTP header and the Repair FEC Payload ID in front of a repair
symbol, and packs the 64-bit beats into 128-bit words. These go into the
channel's queue in the egress FIFO, and the merge sends whole packets from
the four queues on ``eg_*``.

Sizes follow from the packet format. An ADU is at most 12 + 1,472 = 1,484
bytes. Its ADUI (flow ID, 16-bit length, ADU and padding) is at most 1,487
bytes, so the encoding symbol length is E = 1,488 bytes, 186 words of 64
bits. A source packet on ``eg_*`` is at most 1,488 bytes (93 words of 128
bits), and a repair packet is 1,508 bytes (95 words).

Channel partition
=================

Window and bank map
-------------------

The window has eight slots of 256 words, of which a symbol uses 186. The
packet with ESI n goes to slot n mod 8. Four single-port banks
(``RM_IHPSG13_1P_512x64_c2_bm_bist``, behind ``bank_ram``) hold two slots
each.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Bank
     - Slot at 0 to 255
     - Slot at 256 to 511
     - Address of word w of slot s
   * - 0
     - 0
     - 1
     - {s[0], w[7:0]} in bank s[2:1]
   * - 1
     - 2
     - 3
     -
   * - 2
     - 4
     - 5
     -
   * - 3
     - 6
     - 7
     -

The window stores the ADU aligned, so bank word i of a slot is ADU word i.
The repair datapath builds the ADUI on the fly (``symbol_align``): it shifts
each slot's words by three bytes, inserts F and L in word 0, and puts zero at
and past byte 3 + L, which also clears the unkept bytes of the last beat. A
slot keeps its packet's length and flow ID for this, so a short packet in a
slot that held a long one leaves no stale words in a repair.

A packet is forwarded as it arrives (cut-through) while ``out_*`` is free,
straight from the input path. Otherwise it is written only, and sent later
from the window at one bank read per word. A forward read of word w follows
the write of word w. A new packet reuses the slot of the packet eight ESIs
older, and waits until that packet has been forwarded.

Repair set and write hold
-------------------------

A repair becomes due when the k-th packet of its group has been stored (its
``tlast`` written). At that moment a separate repair set latches everything
the repair uses: the repair key, DT, NSS, FSS_ESI, the eight slot lengths and
flow IDs, and the coefficients rotated to their slots as soon as the
generator has them. The next group can then change the slot lengths, the
generator and the per-group settings without touching the repair that is
running.

From the moment the repair is due until it has read word w of a slot in its
set, no write goes to word w of that slot. The hold starts at due, not at the
repair's first read, because a due repair can wait a long time for the
egress while the next packet arrives for the oldest slot. The window has one
repair set. If it is still busy with the previous repair when the next
group's k-th packet reaches its ``tlast`` beat, that beat is held with
``in_tready`` low until the set is free.

Coefficient generation
----------------------

``coef_gen`` holds a TinyMT32 generator (RFC 8682, Section 2). It starts at
the first packet of each group, with the repair key that the group's repair
will use and the group's DT, and draws eight coefficients as RFC 8681,
Section 3.6, does for m = 8, including the redraw of zeros and the DT test.
When all eight are drawn it raises a ready flag and holds them until the
repair set takes them. The seeding (seven multiply steps), the pre-loop of
eight steps and the draws take tens of cycles, more than a group of one-beat
packets lasts, so the array starts only on the ready flag and never on the
group's timing alone.

A window clear drops the group in progress. The window control then
withdraws that group's start if it is still waiting, or discards its
coefficients once they are drawn, and the next group takes over its repair
key. Because the discard keeps the generator busy, the first packet of a
group waits while the start of the group before it is still waiting, which
keeps the start queue one deep.

Multiply-accumulate array
-------------------------

The array (``mac_array``) reads word w of slots 0, 2, 4 and 6 in one cycle,
one read on each bank, and word w of slots 1, 3, 5 and 7 in the next. Each
lane multiplies one byte by its slot's coefficient in GF(2^8) with the
polynomial x^8 + x^4 + x^3 + x^2 + 1, and the products of one byte position
are summed by XOR. A slot outside the window gets coefficient 0.

With ``LANES`` = 32, each bank word feeds eight byte lanes and an output word
is done in two cycles, so a symbol takes 186 x 2 = 372 cycles plus one cycle
for each bank access that takes the ports from it. With ``LANES`` = 16 each
bank word is held for two cycles and a symbol takes 744 cycles.

The pipeline runs from the bank output register through the align and the
multipliers to a product register beside each bank, then to the pair-sum
registers (banks 0 and 1, banks 2 and 3) in the middle of the band, then to
the accumulator. The only loop is the accumulator's own XOR. The array
issues a read only when its output has room for every word in flight, since
it has no backpressure.

Bank arbitration
----------------

Each bank has one port. The array needs all four banks in a cycle, an
ingress write or a forward read needs one. The arbiter, kept in one place in
``window_ctrl``, grants in this order:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Rank
     - Requester
     - Condition
   * - 1
     - BIST
     - The collar blocks functional requests while it owns the bank.
   * - 2
     - Repair array, urgent
     - The next symbol word is past word 125 and the output has room for
       every word in flight.
   * - 3
     - Ingress write
     - Not held by the slot and repair rules above.
   * - 4
     - Forward read
     - A stored packet is being sent.
   * - 5
     - Repair array
     - All four banks are free of the requests above.

A write and a forward read to different banks both go ahead. Rank 2 exists
because a repair granted at a full queue must deliver its last 61 words
within its line time, and ingress writes that steal array cycles at that
point make it late (see `Egress eligibility and LANES`_). The held writes
catch up in the banks' idle cycles once the repair ends. The array's output
buffer is small, so while the repair waits for its grant the buffer fills,
the array stops, and writes flow again.

Output stream and sideband
--------------------------

``out_*`` carries packets in ESI order, packet-atomic, each repair after the
k-th source packet of its group. ``out_tuser`` carries the packet's
metadata, fixed for the whole packet. Whether the packet is completely
stored cannot travel in ``out_tuser``: a cut-through packet's stored state
changes while a beat waits, and AXI4-Stream forbids changing a waiting
beat. So the partition gives it on three sideband outputs outside the
handshake. ``out_stored`` rises once the current packet is wholly in the
window (or at once for a repair and a packet sent from the window),
``out_bytes`` gives its length, and ``out_idle`` says that nothing is
stored or due. The egress framer latches ``out_stored`` and ``out_bytes``
for each packet and carries them with it to the merge.

Top level
=========

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - ``ingress_framer`` x4
     - Register slice at the pins, RTP header, 4-byte realign, 1,472-byte
       limit, stall limit, enable at packet boundaries.
   * - ``egress_framer`` x4
     - ESI after a source packet, RTP header and Repair FEC Payload ID in
       front of a repair symbol, 64-bit to 128-bit packing.
   * - ``egress_fifo``
     - Four ``RM_IHPSG13_2P_256x32_c2_bm_bist`` side by side as 256 x 128
       bits, queue C at addresses 64C to 64C + 63.
   * - ``egress_merge``
     - Eligibility, round-robin grant of whole packets, bypass around the
       SRAM, ``eg_*`` output registers.
   * - ``apb_regs``, ``cfg_sync``
     - APB4 registers on ``pclk``, and the handshake that carries the
       configuration to ``core_clk`` and the counters back.
   * - ``jtag_tap``
     - IEEE 1149.1 TAP with BYPASS, IDCODE, MBIST_CTRL and MBIST_STATUS.
   * - ``mbist_ctrl`` x2, ``mbist_sequencer``
     - March C- controllers, one for the banks of all four partitions and
       one for the FIFO, and the start, drain and clear sequence around them.

Framing
-------

The ingress framer builds the RTP header from the channel's counters and
from the registers as they were when the first beat of the mapper packet
arrived. Twelve header bytes shift the payload by four bytes within the
64-bit beats, so the framer always holds four bytes back. That held
remainder is also what lets it end a stalled packet with a proper last beat.
It ends a packet at 1,472 payload bytes or after a gap longer than the stall
limit, sets ``in_tuser[0]`` on its last beat, and drops the rest of the
mapper packet up to its ``tlast``. Without the limits, a 2,100-byte packet would write past its
symbol into a slot still in the window, and a missing ``tlast`` would hold
the egress for good.

The egress framer keeps the timestamp of the last source packet it passed,
which is the k-th of the group when the repair follows, and uses it in the
repair's RTP header.

Egress FIFO and merge
---------------------

Port A of the FIFO writes one 128-bit word a cycle. The channel holding the
``eg_*`` grant is served first, the others in round robin. Each framer
produces at most one word every two cycles, so without that priority three
other framers filling their queues would leave the granted channel a quarter
of the port, less than its stored packet needs. Port B reads for the merge.
While a queue is empty its words pass around the SRAM, which saves the
SRAM's two-cycle read on the first word of an idle channel.

The MAC drains at most 10 Gb/s, about 10.6 bytes a cycle, and no full packet
fits in a 64-word queue, so the window is the store. A stored source packet
becomes eligible when its queue holds half of it, and a repair when its queue
is full or holds its last word, because from those points the producer
delivers the rest faster than the MAC takes it (see `Egress eligibility and
LANES`_). A source packet may also start on its first word when every other
channel has nothing queued, framed, stored or due. That gives the first
egress beat within twelve cycles of the ingress handshake, about nine with
the bypass. The grant is round robin over the eligible channels, one whole
packet at a time, and ``eg_*`` is driven from flops.

Registers and configuration
---------------------------

The registers live on ``pclk``. ``cfg_sync`` sends the whole configuration
bundle to ``core_clk`` with a four-phase handshake after every change and
again after every core reset, and brings the counters and BIST state back on
request. The ingress framer samples every per-packet setting when it accepts
the first beat of a mapper packet, and keeps the sample with that beat while
it waits. It passes ratio, DT, flow ID and a pending window clear to the
partition with the first beat of the ADU (``in_tuser``), and the partition
takes the group's settings from the first packet of each group. A change
therefore never splits a group's header from its coefficients, and a packet
that waits behind a repair keeps the settings that were current when its
first beat arrived. While the core is in reset, core-side accesses end with
``pslverr``.

TAP and memory BIST
-------------------

The TAP runs on ``tck`` and reaches the core through one handshake for the
start request and synchronizers for the status. ``mbist_sequencer`` takes a
start from either APB or the TAP only with every channel disabled, waits for
the paths to drain, runs the two ``mbist_ctrl`` instances together, and at
the end clears every window and queue, so no March data is ever sent.

The four partitions' banks have the same size and run the same March
sequence, so one controller drives all four memory-test ports in lockstep.
The compares and the 16 sticky flags stay in the collars, so a failure still
names its bank. One controller instead of four saves about 540 cells.

Each bank's collar (``bank_collar``) sits beside its bank, registers the
controller's narrow command, expands the data background, compares the read
data and keeps a sticky fail flag. It keeps the SRAM idle for one cycle
before and after its BIST enable changes, as the datasheet requires, and
runs a second March pass through the functional port over a test multiplexer
ahead of the bank's input register, so the functional pins are tested too.
``fifo_collar`` does the same for the FIFO slices.

Floorplan
=========

Partition
---------

The partition is 1,639.68 x 1,224.72 um. Its four banks of 784.48 x 191.34 um
sit in the corners, the upper two in R0 with their pins facing down and the
lower two mirrored (MX) with their pins facing up. The logic band between
the rows of banks holds the bank data registers under each bank's pins, the
lanes beside each bank, and the pair sums and accumulator in the middle. Byte
lane i of the upper and lower bank on one side lies at the same x, so pair
sums run vertically and the two halves join once across the band.

The core is two banks side by side (1,568.96 um) plus the channel between
them, 1,619.52 um wide, inside a margin of about 10 um. Its height follows
from the utilization target of 52%. The floorplan script takes the
synthesized cell area with scan flops counted, 410,321 um2 for the frozen
netlist, adds the 600,410 um2 of banks and rounds the height up to whole
rows, 1,202.04 um (51.9%). `Die and partition outlines`_ compares these
figures with the first estimate.

Ingress pins are on the west edge and every other signal pin is on the east
edge, so data crosses the partition from west to east. The supply pins are
the TopMetal1 straps.

Top
---

The die outline is the L polygon of 3,915.36 x 5,080.32 um with the notch for
the MAC and PCS at the northeast, a third of the width and a third of the
height (1,305.12 x 1,693.44 um). The notch edges are block boundary, so the
hand-off LEF and GDS leave the MAC free. The floorplan found the width from
the synthesized cells at the target utilization; since the outline joined
the targets at RTL freeze, the width is held at that of release 1.0, and the
floorplan stops if the cells ever need more.

The four partitions stand in one column near the west edge, ``u_channel0``
at the south and ``u_channel3`` at the north, with 30 um plain channels
between them. A narrow strip of top logic runs between the column and the
west edge, and a band of top logic east of the column carries the four
output streams to the region below the notch, which holds the egress
framers, the FIFO and the merge.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Ports
     - Place
   * - ``ing0_*``, ``ing1_*``
     - South edge near the southwest corner, then up the west strip through
       their ingress framers to ``u_channel0`` and ``u_channel1``.
   * - ``ing2_*``, ``ing3_*``
     - West edge, straight into ``u_channel2`` and ``u_channel3``.
   * - ``apb_*``, ``pclk``, ``presetn``, ``tck``, ``trst_n``, ``tms``,
       ``tdi``, ``tdo``
     - West edge, through the channel between ``u_channel0`` and
       ``u_channel1``.
   * - ``eg_*``
     - The two inner edges of the notch.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Clock
     - ``func``, ``mbist``
     - ``shift``
     - Reaches
   * - ``core_clk``
     - 8.51 ns
     - 50 ns
     - Every partition and the top's stream, FIFO, merge, BIST and core
       crossing logic.
   * - ``pclk``
     - 20 ns
     - 50 ns
     - Registers and the ``pclk`` side of ``cfg_sync``.
   * - ``tck``
     - 100 ns
     - 100 ns
     - The TAP. Its flops are not scanned.

The three clocks are asynchronous to each other, and every crossing goes
through ``sync_2ff`` or a handshake whose data is held while it crosses. The
constraints are written by mode. Uncertainty is 250 ps for setup and 50 ps
for hold. Input delays are 3.4 ns on ingress, 3.0 ns on ``eg_tready``, 9 ns on
APB and 45 ns on TMS and TDI, and output delays 3.4 ns on ``ing*_tready``,
3.0 ns on egress, 9 ns on APB and 45 ns on TDO. In ``shift`` every port has 40% of the shift period.

Clock gates are ``clock_gate`` wrappers on ``sg13g2_slgcp_1``. Each SRAM
wrapper gates its macro's clock to the cycles it is used, and ``test_mode``
opens every gate. The ``core_clk`` tree has at most 5.1 ns of insertion
delay, to balance with the MAC, and at most 0.7 ns of skew over every core
register and SRAM clock pin, measured flat across the partitions and the top.
The partition builds its own tree, and the top balances to the partition's
clock pin with the partition's inner insertion as a pin delay. The achieved
figures are recorded in ``runs/``.

Parasitics and corners
======================

Each level's routed layout is extracted once, and the corners are taken
from that one extraction. The files feed the level's Liberty view of each
corner, the flat timing across the hierarchy and the hand-off SPEF:

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Corner
     - RC
     - Parasitics
   * - slow
     - maximum
     - The nominal extraction with every capacitance times 1.12.
   * - typical
     - nominal
     - The kit's OpenRCX reference rules as they are, with the technology
       LEF's via resistances.
   * - fast
     - minimum
     - The nominal extraction with every capacitance times 0.88.

This is sign-off's own corner model, and ``make spef-compare`` holds the
release's files to those of its sign-off runs within 0.2% on every net. The
kit's max and min rule sets put capacitance at a median of 1.119 and 0.868
of nominal, close to these factors, and resistance at 1.170 and 0.830, which
neither sign-off nor the flow models. The extraction runs in OpenROAD on the
DEF, with the kit's views read afresh. The layout stages source the
platform's RC script for their wire estimates, and that leaves the
database's via resistances at a tenth of the LEF's. The router's own
extraction also reads a median 6.6% more capacitance than sign-off's on the
same layout (record 20 in ``runs/``), so neither serves for the views.

Releases 1.1 and 1.2 extracted each corner in the router on the reference
rules scaled by the kit's max and min rules over its nom rules, resistance
included, and with the platform's via resistances. Their layouts and views
are rebuilt that way, so that ``make`` gives them byte for byte. That model
read a quarter to a third of sign-off's Elmore delay at the median, and two
thirds of its slew on a long net with many vias (record 20).

The layout stages' own repairs still time on the router's estimates and
extraction. Release 1.3's ECO changes only 61 nets, and sign-off judged the
result.

Power
=====

Partitions route signals on Metal1 to Metal5 and build their grid on Metal5
and TopMetal1, with the TopMetal1 straps as supply pins and Metal5 straps
crossing the banks' Metal4 supply pins. The top routes signals up to
TopMetal1 and distributes power on TopMetal2 (horizontal) crossing TopMetal1
straps (vertical) of its own in the strip, the band and the region below
the notch, where tracks for them are kept free beside the egress merge. A
ring along the south and west edges joins the taps.

Supply enters at five taps per rail on TopMetal2, on the south and west edges
only, since the MAC's grid covers the notch. All five taps of each rail sit
on the west edge, beside the partition column, which draws four fifths of the
current. On the first grid a tap on the south edge under the column delivered
only 0.013 A, because the south ring meets no TopMetal1 there. Each tap feeds
a TopMetal2 spine on the ring with fingers 250 um into the column, joined by
TopVia2 arrays to the ring, the strip straps and the partitions' straps.
These taps are the only sources in the top's IR analysis. Where either of two TopMetal2 lines is wider than
5 um and they run side by side for more than 50 um, they are kept 5 um apart
(the kit's TM2.bR), in straps and rings too, and the top's TopMetal2 stays
5 um inside the notch edges. A check of the project's own measures this on
the layout.

The IR target is 2% per rail at 1.25 times the virus power. Static drop is
linear in current, so the drop at the virus power must stay within
2% / 1.25 = 1.6%. It is shared as 0.5% inside the partition, fed at its
TopMetal1 pins, and 1.1% at the top, which carries the current of all four
partitions from the south and west taps across up to about 4 mm. The
drops add, so a flat IR run across both levels checks that the split holds.
The virus is the bench's workload run: all four channels at line rate, one
repair per two source packets, random payloads and the egress sink at
10 Gb/s. The hot spot is expected at the egress corner, farthest from the
taps. It is cleared with added straps and vias and by spreading clock
buffers, and the IR map is recorded before and after each change.

IR hot spots
------------

The flat IR run maps each rail in tiles of 20 um, and each tile holds the
worst drop of the pins in it. A tile of the top, outside the partitions, is
compared with its surroundings, which is the median drop of the top's tiles
within 200 um of it along either axis. That window spans about seven
TopMetal2 pitches and sixteen TopMetal1 pitches, so its median follows the grid's
smooth rise away from the taps and not a spot of a few tiles.

A hot spot is a group of tiles, joined by sides or corners, whose drop
stands more than 0.75 mV above their surroundings. The margin comes from the
budget. The partition's share of 0.5% covers the drop from a grid's
TopMetal1 straps down to its cells. The excess of a top cell over its
surroundings is the same kind of drop, along its Metal1 rail from the
nearest straps, and a tenth of that share is allowed for it, which is 0.05%
of the supply at the virus power and 0.0625% (0.75 mV) at 1.25 times that
power. This is also less than a twentieth of the top's share. The margin
must stand clear of the grid's own texture, the difference between a cell
beside a strap and one midway between two. On the map of the last whole
sign-off run that texture is 0.54 mV (VDD) and 0.56 mV (VSS) at the 99.9th
percentile of the excess, so about one tile in a thousand comes near the
margin by texture alone.

The map is taken at 1.25 times the power of the sustained virus window,
from each level's table of its last whole sign-off run. Each run record says
which tables it used. A hot spot is cleared when none of its tiles stands over the margin
on the map of either rail, and the flat run still passes.

``make ir-hotspots`` runs the flat IR check and lists each hot spot with
the centre of its worst tile, its region, its drop, its excess and its
area, and fails while any is left. It also fails on a map that it cannot
read or parse, which ``make ir-hotspots-fails`` shows. The regions are:

- the strip, west of the partition column
- a corridor, between the column's west and east edges (the channels and
  the core margins above and below the column)
- the column's east side, within 150 um of its east edge
- the egress corner under the notch, up to 1 mm below the notch's south
  edge and east of a line 500 um west of its inner corner
- the band, which is the rest

Every hot spot on the map of the last whole sign-off run sat on a clock
buffer, the strongest load among the top's cells, midway between two
TopMetal1 straps. The drop there is mostly along the Metal1 rail from the
nearest via stacks. So the tree's buffers are each set over a pair of
straps before the tree is legalized, and two places where rails ran far
from a strap get straps of their own: the east ends of the strip's rails,
whose last VDD strap stood 20 um short of them, and the band's first
pitch along the column's east side, where the drivers of the crossing nets
and the strip's clock feed are packed and which gets a second pair. The
rest of the band, the egress merge included, keeps its pitch, because each
strap's via stacks take six tracks of Metal2 and of Metal4 and no hot spot
is left there. With the sustained-window power, the strip clock's first
levels, whose large inverters the legalizer keeps off a pair, stood over
the margin on VSS, so within 200 um of the middle channel each VSS gap of
the strip gets a strap in its middle.

Taps on the south edge east of the column are allowed but not used. They
would not shorten the path to the egress corner, which lies about 3 mm north of
that edge. A south tap reaches it up the TopMetal1 straps, which for each
rail carry about half the current per um of die of the TopMetal2 straps
that come from the west taps. In a trial on the routed top, two more taps
for each rail on the south ring, 3.0 to 3.6 mm from the west edge, lowered
the corner's tiles by 0.14 to 0.20 mV of about 4.2 mV, while the south of
the band, which holds no hot spot, fell by 1 mV.

Test
====

Scan uses mux flops. Each partition has four chains. Top chain k (0 to 7)
starts with chains 2(k mod 2) and 2(k mod 2)+1 of partition ``u_channel``
k/2, which the top RTL joins to ``scan_in[k]`` and to each other, so that
the partitions' inputs are the same in the RTL and the netlist. The flow
then stitches an eighth of the top's ``core_clk`` flops after them, by
location, and the ``pclk`` flops into chain 8. The TAP flops are not scanned, because the TAP must keep
working while the rest is in test. ``test_mode`` opens the clock gates, keeps
the SRAMs disabled and bypasses the reset synchronizers during scan. The
chain lengths are recorded in ``runs/``.

Memory BIST is started and read through the TAP and through APB. Its sequence is
given in Lanier-FEC interfaces, section Memory BIST.

Release 1.2 as an ECO
=====================

Release 1.2 adds the TDO output enable (``tdo_oe``) and a new revision in
``ID`` and the IDCODE. It is made as an ECO on release 1.1's routed layouts,
so that the placement, the pins and the outline that an integrator already
has stay as they are.

Start
-----

The RTL, the flow and the constraints in ``rtl/``, ``flow/`` and
``constraints/`` stay those of release 1.1, so ``make`` rebuilds release
1.1's layouts from them in ``build/fec_channel`` and ``build/lanier_fec``.
The flow is deterministic at a pinned thread count, and the rebuilt DEFs are
byte for byte those of release 1.1. The change of RTL, constraints and tests
is a set of patches in ``eco/``, which ``make`` applies to a copy of the
sources in ``build/eco/src``. A second ``make`` then builds each level of
release 1.2 from that copy, with the same rules, into ``build/eco``. The
start of each ECO is the rebuilt release 1.1 layout, so no netlist or
database is committed.

Top
---

The top's copy of the RTL is synthesized as any new RTL is.
``scripts/eco_patch.py`` then compares that synthesis with release 1.1's.
It simulates both netlists with the same 262,144 random values at every
input port and at every output of a register, clock gate or macro, and takes
each register or macro input, and each output port, whose values differ, as
a changed point. Registers and ports that only the new netlist has are
changed points too. For release 1.2 these are ``u_jtag_tap.dr_shift[28]``
and ``[29]`` (the IDCODE version), ``u_apb_regs.prdata[1]`` (the ``ID``
value), the new register ``u_jtag_tap.tdo_shifting`` and the port
``tdo_oe``.

A changed register whose new input differs from its old one exactly by the
values of a net that release 1.1's database holds keeps its cone, and takes
one gate between its old input and that net: an OR where the change only
adds ones, an AND with an inverted input where it only removes them, an XOR
otherwise. ``prdata[1]`` takes an OR with the decoded read of ``ID``, and
``dr_shift[28]`` and ``[29]`` take the decoded Capture-DR of IDCODE, through
a NOR with an inverted input and an OR. Where no such net exists, and for a
new register or port, the new netlist's fan-in cone is copied. The copy
stops at ports, registers and macros, and at any net whose simulated values
equal those of a net of the database, so that the patch reuses the decoding
that is already there. The new register takes its clock and reset from the
nets of a register of release 1.1 that shares them in the new netlist, so
that it hangs on a leaf of the existing ``tck`` tree.

Each input of a new cell joins the copy of its signal, along the net's
buffers, whose driver lies nearest the cell. Where every copy is driven from
more than 150 um away, the input takes a buffer of its own beside the
nearest pin of the signal, so that the long net gains one short branch. The
random simulation finds the points and the nets; the equivalence check of
the sign-off proves the patched netlist equal to the new synthesis.

The ECO stage (``flow/eco.tcl``) applies the patch, places each new cell
beside the register that it feeds, repairs slew and load on the patch's own
nets with every other net held, adds the spare cells, and legalizes the new
cells with every cell of release 1.1 locked. Only the nets whose pins
changed are routed again; the router may move neighbours. ``tdo_oe`` is
placed from the pin file below, on the west edge beside the JTAG pins.

Partition
---------

The partition's RTL does not change. Its ECO adds spare cells only, with the
same stage, and its timing views, abstract and hand-off are written again
from the new layout.

Spare cells
-----------

Each level has groups of 12 spare cells: two ``sg13g2_dfrbpq_1`` flops, two
inverters, two NAND2, two NOR2, a MUX2, an AND-OR (``sg13g2_a22oi_1``), a
``sg13g2_buf_2`` buffer, and the group's ``sg13g2_tielo``, which drives
every input of the group, the flops' clock and reset included. Outputs are
left open. The partition has 22 groups (264 cells, 1% of its 26,806 cells),
16 over the MAC array and 6 along the pin edges of the two bank rows. The
top has 41 groups (492 cells, 1% of its 49,233), in the strip, at the
corridor mouths, in the band, in the egress corner, and beside the TAP and
the APB registers. The stage writes the name, cell and place of every spare
to ``spares.txt`` in the level's build folder; the release's lists are
committed under ``runs/spares``.

A metal-only change takes the spares of the nearest group. Cut each input
that it needs from the group's tie net (``spare_tie_gNN``) and join it to
its signal, and join the output to its loads. A spare flop's clock goes to
the nearest leaf net of its clock's tree (``clknet_leaf_*``), and its reset
to the reset net of its domain, or to 1 from a spare inverter whose input
stays tied low. The change is then an ECO of the same kind on the new
database (incremental global route, the touched nets' wires destroyed,
detailed route), and its sign-off keeps ``base_layers`` in its frozen table.

Pins
----

The top's pins are frozen in ``flow/lanier_fec/pins.txt``, which
``scripts/pin_file.py`` writes from release 1.1's abstract and which adds
``tdo_oe`` at the free Metal3 slot next to the JTAG pins. The floorplan
places every port from the file and stops on a port that has no line in it,
so that a later synthesis of new RTL moves no pin. With the file, release
1.1's netlist gives release 1.1's top layout byte for byte.

Release 1.3 as a tape-out ECO
=============================

Release 1.3 changes no RTL. It takes on four limits of the hand-off that a
chip team would stop at before tape-out: parasitics that disagreed with
sign-off's, the FIFO SRAM inputs that switching neighbours could slow past
their limit, the missing density fill, and the kit's extra DRC rules, which
had not been run on release 1.2's top. It is an ECO on release 1.2's routed
databases, and the pins, outline and abstract of the top stay as they are.

Start
-----

``make`` rebuilds release 1.1 and then release 1.2 as before, and a third
``make`` builds release 1.3 from release 1.2's final layouts into
``build/tapeout``, with the same rules where they apply. The stage of each
level is ``flow/tapeout.tcl``, which stops if a cell of the start moved,
changed size or went, fill aside. ``make start-checksums`` holds the rebuilt
DEFs of releases 1.1 and 1.2 to the SHA-256 sums of their records
(``runs/start.sha256``). The views, flat timing and hand-off of release 1.3
read the extraction of the section on parasitics above.

Partition
---------

The partition's cells, nets and wires do not change. Its stage swaps fill
cells for decap cells of the same width (below), its timing views are
written again from the new extraction, and its stream gets density fill.

Top: SRAM inputs against switching neighbours
---------------------------------------------

The router's repair analysis warns where switching neighbours could push an
input of a block over its slew limit. It flags an input whose quiet slew
lies over an aim, 0.357 ns for the FIFO SRAMs, about 0.7 of their 0.595 ns
limit less the repair's 15% margin. The warning names only the worst input
and the count, so ``flow/coupling.tcl`` takes the factor from the figures
that it prints, lists every input over the aim, and stops when that count
differs from the warning's. On release 1.2 it flagged 30 address inputs of
the four FIFO SRAMs, at 0.36 to 0.48 ns.

Each of the 30 is driven by an ``sg13g2_o21ai_1`` about 10 um from the pin,
on 12 to 57 um of wire with 2 to 8 fF, against 6 to 13 fF of pin and at most
3.1 fF of coupling. The slow edge is the gate's own: it is weak for the pin,
and its input arrives over an address net of 0.4 to 2 mm with an edge of 0.5
to 1.2 ns. Double spacing therefore cannot cure it. Spaced victims stayed
over the aim, and spacing on the address nets behind them cured 7 of 30 and
made others worse. The repair puts a buffer beside each pin instead: a spare
``sg13g2_buf_2`` where one lies within 120 um (one pin), else a new
``sg13g2_buf_2`` placed in the row beside the pin with every other cell
locked (29 pins). Double spacing remains the script's choice for a net whose
wire carries most of the load and whose coupling, halved, would bring it
under the aim. No net met that here.

The stage routes the 61 touched nets incrementally, checks placement,
routes and antennas, and runs the analysis again. Because the router prints
a warning once a session, ``flow/coupling_check.tcl`` runs the analysis once
more in a session of its own on the saved database, and fails on any
flagged input; ``make coupling-check-fails`` sees it fail on release 1.2's
top.

Decap cells and fill
--------------------

Fill goes into each level's stream alone, in its top cell, and never over a
cell on a device layer, as sign-off's decks require. ``flow/fill.py`` runs
the kit's own filler (``filler.py`` and its three macros) from the kit's
installation. The kit fills only inside a seal ring, so the script hands it
the die in tiles of 250 um, each with a temporary frame, and draws the
keep-outs on the kit's nofill layers: cell outlines on Activ and GatPoly,
each SRAM's and partition's footprint on every layer that it draws, the
outside of the top's L, and 1.2 um from the die's edges (3.1 um on the top
metals). The kit's metal pattern, squares of 3.5 to 4 um on a 5 to 6 um
grid, fits few places between routed wires and left the levels at 21 to 27%
on Metal1 to Metal5 against the 35% minimum, so own squares and strips of 1
to 4.4 um, 0.5 um apart and 0.43 um from any drawn shape, replace its metal
step. They fill each metal layer in a run of its own, beside the kit's.

No Activ fill may lie over a cell, and the partition's rows, fill cells
included, cover 65% of its die at 33.4% Activ. With the rest filled the
partition stood at 33.8% against the kit's global minimum of 35%. The
tape-out stage therefore swaps each fill cell of four sites for an
``sg13g2_decap_4`` and each of eight sites for two, which carry 3.54 um2 of
Activ against 2.49 in a fill cell of four sites, and takes back any swap
that the router's check flags. The partition then reads 38.6%. The top's
own rows did the same: its Activ read 31.05% over a chip area that counts
the empty notch, and the swap adds about 4.3% of the die. There the router
flagged 35,743 violations after the swap, where top-level Metal1 wires cross
fill cells and short to a decap cell's supply metal, so 9,829 of the
499,605 swaps were taken back.

The kit's density deck takes the prBoundary (189/0) as the chip's area and,
without one, the layout's extent. For the top that extent is the bounding box
of the L, and the kit's 800 um windows over the empty notch read under their
minimum coverage, twelve for each layer with a window rule. The notch is the
chip's, for its MAC, and the block must leave it empty. ``flow/fill.py``
therefore writes an outline that is not its box into the stream as the
prBoundary, so the deck measures the top over its L, 17.68 mm2 of its
19.89 mm2 box, and no longer judges the windows that lie in the notch. The
partition's outline is its box, and its stream gets none. The deck still
counts the part of a window outside the prBoundary as empty, so the six
windows of each rule that overlap the notch fail their minimum however full
the L is beside it: with the notch empty, five of the six could reach 25%
only with 95% or more of their part inside the L covered, and two of those
not at all. ``signoff/pending`` lists those rules as the tool's, and
``make notch-density`` stands in. It takes the kit's window grid and rule
values, and judges each layer of each window that overlaps the notch over
the window's part inside the L; ``make notch-density-fails`` judges the same
windows over their whole area, as the deck does, and must fail.

TopMetal2 over each partition is shared: the top's supply straps cross it,
and the partition fills the bands between them in its own cell, so that all
four copies carry the fill. The fill must suit all four placements at once.
Until record 25 the straps were 19.5 um wide every 30 um, from the core's
edge, while the placements sit 1,254.72 um apart, 5.28 um short of a whole
number of pitches: the straps fell at a different offset over each copy, no
band lay clear of them in all four, and the partition alone failed the kit's
global TopMetal2 minimum of 25%. From record 25 the top's tape-out stage
lays the straps again (``flow/top_straps.tcl``), 10 um wide every 26.14 um,
VDD and VSS in turn, the first 11.14 um above each partition's origin: the
placements stand 48 steps apart, so the pattern falls at the same place over
every copy. The gaps of 16.14 um leave bands of 10 um at the kit's 3 um
fill spacing (3.05 um kept), which take one row of 10 um squares, the
largest TopMetal2 fill that the kit allows. One setting (``TOP_STRAPS`` in
the Makefile) drives both the top's straps and the partition's fill. The
straps cover 38.4% of each partition and its fill 28.6%, 67.0% together
under the kit's maximum of 70%. The narrower straps carry the current over
the column at about half the old width per rail; the flat IR run on the new
top read 0.55% at worst against the top's 1.375% at 1.25 times the virus
power (record 25). ``make partition-density`` still
holds TopMetal2 over each placed partition at the top within the kit's window
of 25 to 70%.

Fill adds capacitance to nearby wires that the extraction of the routed
database does not see. ``make fill-timing`` extracts each level with its
fill as metal of a grounded net, which couples more than floating fill can,
and times both levels flat at the slow and fast corners on that bound.

``make drc-extra`` checks the top's filled stream with the kit's extra DRC
rules too, which the release bars leave out at this size. The run holds
about 27 GB and takes hours, so it cannot share the machine with a whole
sign-off of the top.

Frozen tables
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Kept
     - Left out, and why
   * - Partition
     - netlist, logic, clock tree, placement, pins, pin order, outline,
       ports, and the wires and vias of every layer from Metal1 to
       TopMetal1
     - Base layers, since fill cells become decap cells. The goals allow no
       cell added, moved, resized or removed and no net rerouted.
   * - Top
     - logic, clock tree, placement, pins, pin order, outline, ports
     - Netlist and base layers, since 29 buffers are new, one spare is
       joined and fill cells become decap cells. No cell of release 1.2
       moves, changes size or goes.

Release 1.4 as a new run of the top
===================================

Release 1.4 mends four faults of release 1.3 at the ports, all in the top's
RTL (Design review, Findings of release 1.4). The partition's RTL, layout,
views and sign-off are release 1.3's.

- The ingress framer alone applies a channel's enable, at the mapper's packet
  boundary, and the top ties each partition's ``cfg_enable`` to 1. The
  partition applied the enable again at its own ADU boundary, which lags the
  mapper's by the framer's buffer and any ingress hold, so a disable between
  the two left a packet that the framer had begun and the partition would not
  take.
- The registers that hold a word for another clock have no reset: the
  configuration bundle and the counter select on ``pclk``, the counter and
  BIST snapshot on ``core_clk``, and the functional-pass choice on ``tck``.
  A reset of the sending side as the other side loaded the word could change
  some of its bits and not others. Each is loaded only when a transfer
  starts, before the other side can take it.
- An accepted BIST start drops done at once and keeps the last run's pass
  and failure flags in the status for 48 more ``core_clk`` cycles, as the end
  of a run sets pass 48 cycles before done. The status crosses to ``tck`` bit
  by bit, so a capture that showed done could otherwise show a pass or flags
  of the new run.

The synthesis maps a register without a reset to a flop whose reset pin is
tied high, and renames it, so the second change renames 638 registers of the
routed top, and the 40 that reset to 1, which were held inverted, change
polarity too. The ECO's patch generator stops on a
register that is gone from the new netlist, and a patch that kept the old
flops would leave them in the scan chains beside the new ones. The top is
therefore laid out again from its synthesis with the same scripts, pins,
outline and floorplan, against release 1.3's partition (``make release14``).
Its spares follow with ``flow/eco.tcl`` and an empty functional patch, and
then the tape-out stage of release 1.3 with ``flow/tapeout.tcl``: the SRAM
input repair, the decap swap, the TopMetal2 straps and the fill. Each step
has its folder under ``build/release14``. The top's abstract is held to
release 1.3's (``make lef-compare``), and ``runs/start.sha256`` holds the
partition to release 1.3's DEF.

The layout stages time on the router's extraction, which reads a tenth of
the kit's via resistance, so a long net can pass them and break its slew
limit at sign-off. A last stage (``flow/slew_eco.tcl``) therefore reads the
hand-off's extraction of the tape-out stage's layout and buffers each pin
over its slew limit with ``sg13g2_buf_16``. A net between the strip and the
band must cross the partition column through a channel where no cell can
stand, so such a net gets a buffer at each mouth of the channel with the
shortest path, and one more for each 1.4 mm of wire outside it; other nets
get one for each 1.4 mm along the line from the driver. The touched nets are
routed at the default rule, since the channels have no room for a wider
wire. On release 1.4 the stage found one such pin.

The same stage sets the clock buffers of the flat IR map's hot spots over
their nearest TopMetal1 strap pair, in their rows, as the clock-tree stage
means them to stand (Power, IR hot spots); on release 1.4 they are two, and
each cell that a moved buffer overlaps gives way. The new buffers and the
cells that give way are legalized with every other cell locked. The stage
stops if any other cell of its start moved, changed size or went.

Sign-off of the top is ``signoff/lanier_fec_release14.toml``. Its
``[frozen]`` table starts from the layout with the spares, as release 1.3's
started from release 1.2's, and keeps the same items: the tape-out and slew
stages add cells and leave every cell of the start in place but the two
clock buffers of the hot spots and the two cells that give way to them,
which the table lists as exceptions.

Sizes and margins
=================

Line rate
---------

A 1,472-byte packet at 1.5 Gb/s lasts 1,472 x 8 / 1.5 Gb/s = 7.85 us, which is
922.5 cycles of 8.51 ns. So each channel brings one full packet every 922
cycles, 184 payload beats or 186 ADU words.

Partition bank time at k = 2
----------------------------

Two packets and one repair arrive every 1,844 cycles. They take 2 x 186 =
372 writes, at most 372 forward reads (none for cut-through packets), and
372 array cycles at 32 lanes. Even with no overlap between banks this is
1,116 of 1,844 cycles, 61% of the bank time.

10GbE line at the virus
-----------------------

On the line each packet carries 66 bytes more: Ethernet header and FCS (18),
preamble and gap (20), IPv4 (20) and UDP (8). A source packet of 1,488 bytes
then takes 1,554 bytes and a repair of 1,508 bytes 1,574. Every 1,844 cycles
(15.69 us) the four channels send 4 x (2 x 1,554 + 1,574) = 18,728 bytes,
while 10 Gb/s carries 19,617 bytes in that time. The load is 95.5%, and the
merge may lose at most 84 cycles in 1,844 (4.5%).

Bank read path
--------------

The bank's clock-to-output is 6.48 ns at the slow corner, 6.80 ns with 5%
OCV. Of the 8.51 ns period, 0.25 ns goes to uncertainty, which leaves
8.51 - 0.25 - 6.80 = 1.46 ns for the wire to the register, its setup and the
clock arrival difference between macro and register under OCV, about 1.0 ns
of it for the wire. That is why every bank output is registered right at the
bank's pins and the array is pipelined behind those registers. These figures
rest on the SRAM's Liberty data at the slow corner (about 6.4 to 6.7 ns
across its table) and are estimates until extraction.

The SRAM's input hold time is about 0.9 ns at the slow corner, also from the
Liberty data, which takes delay cells on the roughly 280 input pins of each
bank, about 1,000 per partition. The count after placement is recorded in
``runs/``.

Repair time
-----------

A symbol has 186 words and each word needs one cycle for the even slots and
one for the odd. At 32 lanes that is 372 cycles, and at 16 lanes, where each
bank word is held two cycles, 744 cycles.

Egress eligibility and LANES
----------------------------

The MAC takes 10 Gb/s, 10.64 bytes a cycle. A partition forwards a stored
packet at one 64-bit word a cycle, 8 bytes, and a repair comes out of the
array at 4 bytes a cycle with 32 lanes or 2 with 16.

A stored source packet of 93 words is eligible with 47 queued. The MAC needs
93 x 16 / 10.64 = 140 cycles to send it, and the partition needs 46 x 16 / 8
= 92 cycles to deliver the other 46 words, which leaves 48 cycles for
ingress writes that hit the same bank. A burst of writes after a hold of 122
cycles carries about 24 beats of backlog and takes about 31 cycles to clear,
so it fits.

A repair eligible at a full queue has 1,024 of its 1,508 bytes queued. The
MAC needs 1,508 / 10.64 = 142 cycles for it. The other 484 bytes are symbol
words 125 to 185, 61 words or 122 array cycles at 32 lanes, which leaves 20
cycles. Ingress writes at 1.5 Gb/s would steal about 24 cycles and, with a
backlog, one per word, so the repair would miss its line time and the loss
would repeat for all four channels. With the urgent rank of the arbiter the
array keeps the banks past word 125, and the repair finishes in about 122
cycles. Word 125 straddles the end of the queued part (its bytes 4 to 7 are
not queued), so writes can still delay that one word, by two cycles at
most.

At 16 lanes the same 61 words take 242 cycles, 100 past the line time. Four
repairs in 1,844 cycles would lose about 400 cycles against the 84 that the
load leaves, so ``LANES`` is 32. Synthesis may show that 16 lanes save area,
but they cannot keep the throughput goal with 1 KiB queues.

Die and partition outlines
--------------------------

Utilization counts cells and macros over the core area. The first estimate
took about 330,000 um2 of partition cells, so (330,000 + 4 x 150,102) um2 /
0.52 = 1.79 mm2, or 1.62 x 1.10 mm. For the top it took the four partition
footprints (7.13 mm2), the four FIFO SRAMs of 702.83 x 136.97 um (0.39 mm2)
and about 0.23 mm2 of top cells (12,000 cells at the partition's mean cell
size), 7.74 mm2 in all. At 54% that needed an L of 14.3 mm2, 8/9 of a
bounding box of 16.1 mm2. The column of four partitions and three channels
was 4.49 mm tall, which gave 3.5 x 4.6 mm with margins.

The floorplan scripts size both outlines from the synthesized cell area, with
every flop counted as its scan flop. The partition's core is two banks and
their channel wide and as tall as 52% needs, in whole rows. The top's core is
as tall as the partition column, and its L is the core's bounding box, 45 um
inside the die, less the notch. The width is the smallest, in steps of three
sites, at which that L is 54% full, and the notch takes a third of the width
and a third of the height. The frozen netlists (RTL of commit db97099) give
the outlines below, as built in the whole sign-off run of record 10.

.. list-table::
   :header-rows: 1
   :widths: 28 28 44

   * - Partition
     - First estimate
     - Built
   * - Die, width x height
     - 1.62 x 1.10 mm
     - 1,639.68 x 1,224.72 um
   * - Die area
     - 1.79 mm2, margins not counted
     - 2,008,149 um2
   * - Core, width x height
     - as the die
     - 1,619.52 x 1,202.04 um
   * - Core area
     - 1.79 mm2
     - 1,946,728 um2
   * - Cell area
     - 330,000 um2
     - 410,321 um2 at the floorplan, 464,394 um2 routed
   * - Bank area
     - 600,410 um2
     - 600,410 um2
   * - Utilization
     - 52%
     - 51.9% at the floorplan, 54.7% routed

.. list-table::
   :header-rows: 1
   :widths: 28 28 44

   * - Top
     - First estimate
     - Built
   * - Bounding box, width x height
     - 3.5 x 4.6 mm
     - 3,915.36 x 5,080.32 um
   * - Bounding box area
     - 16.1 mm2
     - 19,891,282 um2
   * - Notch, width x height
     - 1.17 x 1.53 mm
     - 1,305.12 x 1,693.44 um (2,210,142 um2)
   * - Die area of the L
     - 14.3 mm2
     - 17,681,139 um2
   * - Core area of the L
     - 14.3 mm2, margins not counted
     - 16,870,886 um2, in a bounding box of 3,824.16 x 4,989.60 um
   * - Partitions (4)
     - 7.13 mm2
     - 8,032,596 um2
   * - FIFO SRAMs (4)
     - 0.39 mm2
     - 385,067 um2
   * - Top cell area
     - 0.23 mm2
     - 690,301 um2 at the floorplan, 898,692 um2 routed
   * - Utilization of the L core
     - 54%
     - 54.0% at the floorplan, 55.2% routed

The partition's cells take 24% more area than estimated, so its core is 9%
taller. The top's content at the floorplan is 9.11 mm2 instead of 7.74 mm2,
because the partitions add 0.90 mm2 and the top's own cells 0.46 mm2 (see
`Cell counts`_). Sign-off divides by the core's bounding box of
19,081,029 um2, notch included, so it reports the top's utilization as
48.8%. The routed figures are higher than those of the floorplan by the
repair, hold and clock-tree cells of the layout.

At RTL freeze the specification's limits took these outlines as goals on the
die area. The partition's die may take at most 2,020,000 um2, and the top's
bounding box at most 20,000,000 um2, which are the outlines that 52% and 54%
give for the frozen netlists, rounded up. The built dies lie 0.6% and 0.5%
below the goals. The floorplan scripts size the outlines from the cell area,
so the partition can take about 4,750 um2 more cells before its core needs a
row that breaks the goal. The top, with the partition unchanged, can take
about 50,000 um2 more.

Cell counts
-----------

The first estimate was about 17,500 cells per partition and 12,000 of the
top's own. Synthesis of the frozen RTL gives 21,303 and 32,417 cells, with
3,819 and 7,259 registers, in the whole sign-off run of record 10. These
counts leave out the macros (banks, partitions and FIFO SRAMs). They are
taken before layout, so they hold no scan flops, no repair or hold buffers
and no clock tree.

Since release 1.1 the top's synthesis reads the partition's slow view on the
maximum RC, and gives 31,692 cells with the same 7,259 registers (sign-off
size, record 16). The split by unit and the counts of the routed layouts
below are those of release 1.0.

The synthesized netlists are flat, except that the top keeps its four ingress
framers whole for their fences in the strip. Registers keep their RTL names,
so the registers of each unit are counted in the netlists themselves. For the
other cells, both levels were synthesized once more from the frozen RTL with
the project's script, settings and constraints, but with the border of every
unit kept. Those runs were made for this count alone and are not part of the
flow. Kept borders stop some optimization across them, so they give 22,107
cells for the partition and 32,793 for the top, 804 and 376 more than the
flat netlists.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Partition unit
     - Copies
     - Cells
     - Registers
   * - ``window_ctrl``, without the two below
     - 1
     - 4,402
     - 880
   * - ``input_buffer``
     - 1
     - 741
     - 186
   * - ``out_stream``
     - 1
     - 4,379
     - 814
   * - ``mac_array``, without ``symbol_align``
     - 1
     - 6,015
     - 477
   * - ``symbol_align``
     - 4
     - 1,558
     - 192
   * - ``coef_gen``, without ``tinymt32``
     - 1
     - 301
     - 74
   * - ``tinymt32``
     - 1
     - 1,895
     - 238
   * - ``bank_ram``, without the bank
     - 4
     - 1,631
     - 820
   * - ``bank_collar``
     - 4
     - 603
     - 136
   * - ``reset_sync``
     - 1
     - 3
     - 2
   * - ``fec_channel`` itself, buffers at the kept borders
     - 1
     - 579
     - 0
   * - Total, borders kept
     -
     - 22,107
     - 3,819
   * - Total, flat netlist
     -
     - 21,303
     - 3,819

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Top unit
     - Copies
     - Cells
     - Registers
   * - ``ingress_framer``
     - 4
     - 8,025
     - 2,000
   * - ``egress_framer``
     - 4
     - 8,247
     - 1,240
   * - ``egress_fifo``, queue control
     - 1
     - 2,654
     - 464
   * - ``fifo_ram``, without the SRAM
     - 4
     - 280
     - 132
   * - ``fifo_collar``
     - 4
     - 439
     - 124
   * - ``egress_merge``
     - 1
     - 4,944
     - 1,126
   * - ``apb_regs``
     - 1
     - 3,015
     - 630
   * - ``cfg_sync``
     - 1
     - 4,206
     - 1,309
   * - ``jtag_tap``
     - 1
     - 309
     - 102
   * - ``mbist_ctrl`` of the banks
     - 1
     - 214
     - 38
   * - ``mbist_ctrl`` of the FIFO
     - 1
     - 206
     - 36
   * - ``mbist_sequencer``
     - 1
     - 137
     - 39
   * - ``reset_sync``, core and APB
     - 2
     - 6
     - 4
   * - ``lanier_fec`` itself
     - 1
     - 111
     - 15
   * - Total, borders kept
     -
     - 32,793
     - 7,259
   * - Total, flat netlist
     -
     - 32,417
     - 7,259

The estimate of 12,000 top cells had no split by unit. None of the 20,400
extra cells come from the flow, because layout adds its cells after
synthesis, and the scan swap exchanges each flop for a scan flop without
adding one. They lie in what the top stores and in the words it selects
between.

- The framers take 16,272 cells and 3,240 registers, half of the top. Each
  ingress framer registers two 64-bit beats at the pins, its 64-bit output
  beat, an 88-bit sample of the per-packet settings, the 32-bit remainder of
  the realign and a timestamp of 65 bits in two halves (500 registers). Each
  egress framer holds a 128-bit packing word, the 64-bit middle beat, the
  32-bit remainder, the timestamp and the repair sequence number (310
  registers). The realign and the packing choose every byte from several
  positions.
- The configuration crosses into ``core_clk`` as one bundle of 572 bits,
  which is held three times: in the APB registers, in the copy that
  ``cfg_sync`` keeps still while the core samples it, and in the core's copy.
  With the read-back of counters and BIST state and the APB read
  multiplexer, ``apb_regs`` and ``cfg_sync`` take 7,221 cells and 1,939
  registers. Their synchronizers are only 12 of those registers.
- The merge takes 4,944 cells. Its output buffer is the ``eg_*`` registers
  and a skid FIFO of four 128-bit words (640 registers), and it counts the
  source, repair and error packets of each channel in 32-bit counters (384
  registers).
- The egress FIFO takes 3,373 cells. The queue control registers the 128-bit
  write word at the SRAM pins and keeps the pointers and a descriptor for
  each whole packet. The wrappers register the 128-bit read word and gate
  the SRAM clocks, and the four collars take 439 cells.
- The TAP, the two March controllers, the sequencer, the reset synchronizers
  and the top's own logic take 983 cells.

The kit's flops have no enable, so a register that loads only under a
condition takes a select in front of its D pin. In the flat netlist 3,839 of
the top's 7,080 AND-OR-invert gates drive a D pin, directly or through an
inverter, and synthesis added 2,484 buffers for fan-out. The top's own cells
take 584,668 um2 in synthesis (18.0 um2 a cell) and 690,301 um2 as scan
flops at the floorplan. The estimate's mean cell size of 18.9 um2 was close,
and its count was not.

After layout, the routed DEF of each level lists every cell that the flow
placed. Its COMPONENTS count includes the macros and the fill, and the
sign-off figure placed_cells leaves both out. The split below takes the
synthesized cells by their names in the synthesized netlist and the others
by the names that each step of the flow gives the cells it adds.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Cells in the routed DEF
     - Partition
     - Top
   * - Synthesized cells
     - 19,452
     - 30,595
   * - of which registers (scan flops)
     - 3,819 (3,819)
     - 7,259 (7,157)
   * - Gates that the setup repair put in for synthesized ones
     - 0
     - 516
   * - Buffers and inverters of the slew, load, fan-out and setup repair
     - 4,644
     - 7,588
   * - Strong drivers on nets across the partition column
     - 0
     - 378
   * - Port buffers
     - 278
     - 550
   * - Hold cells (delay cells and buffers)
     - 1,130
     - 8,612
   * - Clock-tree buffers and inverters
     - 1,041
     - 1,324
   * - Tie cells, one per tied pin
     - 260
     - 796
   * - Antenna diodes
     - 1
     - 469
   * - Cells without fill (placed_cells)
     - 26,806
     - 50,828
   * - Fill cells
     - 71,942
     - 521,176
   * - Cells with fill
     - 98,748
     - 572,004
   * - Macros
     - 4 banks
     - 4 partitions, 4 FIFO SRAMs
   * - COMPONENTS
     - 98,752
     - 572,012

The repair took out 1,851 synthesized buffers and inverters in the partition
and 1,822 synthesized cells at the top, most of them buffers, so fewer
synthesized cells remain than synthesis made. The 102 registers of the TAP
stay plain flops, since the TAP is not scanned. The rows hold no tap cells,
which the flow never places, and no decap cells, which break the kit's
Metal1 spacing rule M1.b.

In the partition, 1,116 of the 1,130 hold cells sit in front of bank input
pins, close to the 1,000 estimated in `Bank read path`_. The top repairs hold
to 0.3 ns of slack at global routing, because detailed routing and
extraction later take up to 0.23 ns, and to 0.2 ns on the extracted routes.
These two steps put in 7,057 and 1,226 of its 8,612 hold cells. Of all
the top's hold cells, 2,662 sit right in front of a scan-data pin and 237 in
front of the FIFO SRAMs' pins.

With its four partitions the whole design holds 158,052 cells without fill
and 966,996 with it.

Verification
============

The testbench is written from Lanier-FEC interfaces, independently of the
RTL, and checks every egress byte against vectors from
the reference model in ``model/``. Its workload run offers each channel 1,500 Mb/s with the
egress sink at 10 Gb/s and prints ``FIGURE channel_mbps``, the lowest
channel's accepted payload rate, which must reach 1,485. The latency run
prints ``FIGURE first_word_cycles``, which must stay at 12 or below. The
other runs and the review findings they cover are listed in the
design review.
