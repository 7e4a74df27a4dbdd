======================
Lanier-FEC integration
======================

Lanier-FEC is delivered as one hardened block, ``lanier_fec``, which holds four
placed copies of the hardened channel partition ``fec_channel``. You place it
in the chip as an L-shaped block that wraps the 10GbE MAC and PCS on their
south and west sides, with its egress stream facing the MAC across the inner
edges of the notch. This page gives what you connect, what the block assumes
of its neighbours and what was measured on the layout. The ports, registers
and protocols are specified in Lanier-FEC interfaces, and the reasons for the
floorplan and the budgets are in the Lanier-FEC plan.

This page describes release 1.3, an ECO on the layouts of release 1.2 that
readies the hand-off for tape-out. Its GDS carry density fill, its
parasitics and the timing views written from them agree with sign-off's, and
the egress FIFO's SRAM address inputs have a buffer beside each pin. The RTL,
the pins, the outline and the abstract of the top are those of release 1.2,
which added the TDO output enable ``tdo_oe``, a new revision in ``ID`` and
the IDCODE, and spare cells on release 1.1's layouts. Every cell of release
1.2 keeps its place and size.

Every figure below names the run that made it. Unless a row says otherwise,
it comes from the release runs of 1.3 (records 22 and 23, which built the
same DEFs; the second's top stream adds its prBoundary). The figures will change
with a new layout, so each sits in a table of its own.

Hand-off
========

``make`` collects both levels of release 1.3 into ``build/tapeout/handoff``.
It reads the layouts where ``make`` built them and rebuilds nothing that
``make`` would not. The ``MANIFEST`` names ``flow/fill.py`` and its log as
the source of each level's GDS, and ``flow/tapeout.tcl`` and its log as that
of each netlist. ``build/eco/handoff`` and ``build/handoff`` hold release
1.2's and 1.1's views, rebuilt as the starts of the ECOs.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File (LEVEL is ``fec_channel`` or ``lanier_fec``)
     - Content
   * - ``LEVEL.gds``
     - Routed layout with density fill, with the cells, the SRAMs and, for
       the top, the filled partition merged in.
   * - ``LEVEL.lef``
     - Abstract with pins and obstructions.
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing model of each corner.
   * - ``LEVEL.v``
     - Final netlist without fill and decap cells.
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Parasitics of each corner.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_mbist.sdc``
     - Constraints of each mode.
   * - ``MANIFEST``
     - Each file with its SHA-256, the script and log of the run that made
       it, and the last commit that changed that run's inputs.

Each level's routed layout is extracted once, in OpenROAD on the kit's
nominal rules with the technology LEF's via resistances, and that extraction
is the typical corner. The slow and fast corners scale every capacitance of
it by 1.12 and 0.88, as sign-off does, and leave resistance as it is. Each
corner's file is its hand-off SPEF, the parasitics of its Liberty view and
those of the flat timing across both levels. The ``Parasitics`` section of
the ``MANIFEST`` names the extraction and the rules with their SHA-256. The
files equal the parasitics of each level's sign-off run on every net within
0.2% (``make spef-compare``). Releases 1.1 and 1.2 were extracted
otherwise, with a tenth of the kit's via resistance, and their SPEF and views
read a quarter to a third of sign-off's Elmore delay at the median
(Lanier-FEC plan, Parasitics and corners).

The top's finish stage repairs slew, load and hold against the router's own
extraction. Release 1.3 then puts a buffer beside each of 30 SRAM address
inputs (see `Signal integrity`_).

Each Liberty view is written in a session of its own with only its corner
loaded. With several corners in one session the fast model would take the
slow clock-to-output times and hide hold misses at your level. The Liberty
views are written from constraints without the ports' driving cells, so your
drivers are counted once.

The SDC of a mode is the level's constraints read in that mode on the slow
corner's extraction and written back. Port budgets are written with a
reference pin, a register whose clock arrives at the mean arrival (see
`Port timing`_). The ``func`` and ``mbist`` files are identical, because the
constraints treat the two modes alike.

``make flat-timing`` times both levels flat on the hand-off's extractions,
checks every pin against its slew and load limits, and reports the worst
setup and hold of all paths and of those through the partitions' ports.
``make fill-timing`` does the same at slow and fast with each level's fill
extracted as grounded metal, a bound on what floating fill adds.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Both levels flat, setup / hold (ns)
     - slow
     - typical
     - fast
   * - ``func`` and ``mbist``
     - +0.973 / +0.201
     - +2.851 / +0.124
     - +3.633 / +0.061
   * - ``shift``
     - +4.197 / +0.340
     - +4.375 / +0.199
     - +4.478 / +0.109
   * - ``func``, fill as grounded metal
     - +0.957 / +0.221
     -
     - +3.606 / +0.079

These come from the release run of commit 55dff67 (record 23), equal to those
of commit d7c00cf (record 22), with the logs
in ``build/tapeout/checks/flat`` and ``build/tapeout/checks/fill_bound``. The
flat runs found no pin over its slew or load limit; the pin nearest its
limit was an egress FIFO address pin at 0.352 ns against 0.595 ns at slow.
The core clock's insertion was 3.435 ns and its skew 0.610 ns at slow.

Sign-off's figures, which time each level on its own extraction with the
partition by its Liberty views at the top, are in the README and in the
release runs (records 22 and 23).

Outline and placement
=====================

The block is an L of 3,915.36 x 5,080.32 um with the notch at the northeast.
The notch is 1,305.12 um wide and 1,693.44 um tall, a third of each side,
and holds the MAC and PCS.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Vertex
     - x (um)
     - y (um)
     - Edge to the next vertex
   * - 1
     - 0
     - 0
     - South edge
   * - 2
     - 3,915.36
     - 0
     - East edge
   * - 3
     - 3,915.36
     - 3,386.88
     - South edge of the notch
   * - 4
     - 2,610.24
     - 3,386.88
     - West edge of the notch
   * - 5
     - 2,610.24
     - 5,080.32
     - North edge
   * - 6
     - 0
     - 5,080.32
     - West edge

The outline comes from the top's floorplan stage (``make top``,
``build/lanier_fec/1_floorplan.log``), which holds the die width at release
1.0's and stops if the cells ever need a wider die. The layout's DEF gives it
as the die area, and the GDS draws it on the die-area layer of the kit's layer
map (189/4) and holds no other shape inside the notch.

The core keeps a margin of 45.6 um along the east and west edges and
45.36 um along the north and south edges, the notch edges included. Along
the north and east edges and the notch the top's power grid ends at the edge
of the core, so no supply metal comes closer to the notch than the margin.
The project's geometry check found no TopMetal2 within 5 um of the notch
(record 17).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Instance
     - Origin x, y (um)
     - Size (um)
   * - ``u_channel1``
     - 245.76, 46.08
     - 1,639.68 x 1,224.72
   * - ``u_channel0``
     - 245.76, 1,300.80
     - 1,639.68 x 1,224.72
   * - ``u_channel2``
     - 245.76, 2,555.52
     - 1,639.68 x 1,224.72
   * - ``u_channel3``
     - 245.76, 3,810.24
     - 1,639.68 x 1,224.72
   * - FIFO SRAMs, four
     - 2,443.20 to 3,869.39, 2,842.56 to 3,138.29
     - 702.83 x 136.97 each

The partitions stand in one column with 30 um channels between them, behind
a 200 um strip of top logic along the west edge. The block routes signals
up to TopMetal1 and carries its grid on TopMetal2, so none of your wiring can
cross it.

Pins
====

Pins on a horizontal edge are on Metal2 and pins on a vertical edge on
Metal3, each 0.2 um wide and 0.72 um deep. Pins on the notch stand 0.22 um
inside its edges. Every input expects a driver no weaker than
``sg13g2_buf_4`` and every output is sized for a load of 10 fF. The spans are
read from the hand-off LEF.

Every pin of release 1.1 is where the 1.1 LEF puts it, and ``tdo_oe`` is the
one new pin, on Metal3 at the west edge, 0.84 um below ``trst_n`` (centre at
y 1,472.94 um). The size, the obstructions and every other pin's shape of the
1.2 abstract equal 1.1's (``make lef-compare``, record 18). The floorplan now
takes every pin from the committed pin file ``flow/lanier_fec/pins.txt``, so
a later synthesis keeps them too. Release 1.0's pins differ: against 1.0,
1.1 moved 378 of the 564 pins along their edges (not the egress pins on the
notch).

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 36

   * - Ports
     - Edge
     - Layer
     - Span along the edge (um)
   * - ``ing0_*``
     - South
     - Metal2
     - x 140.64 to 211.68
   * - ``ing1_*``
     - South
     - Metal2
     - x 68.64 to 139.68
   * - ``ing2_*``
     - West
     - Metal3
     - y 3,407.46 to 3,612.42
   * - ``ing3_*``
     - West
     - Metal3
     - y 4,486.86 to 4,684.26
   * - ``eg_tdata[73:0]``
     - South edge of the notch
     - Metal2
     - x 2,638.56 to 3,887.04
   * - ``eg_tdata[127:74]``, ``eg_tkeep``, ``eg_tlast``, ``eg_tready``,
       ``eg_tuser``, ``eg_tvalid``
     - West edge of the notch
     - Metal3
     - y 3,417.96 to 5,049.24
   * - ``apb_*``, ``pclk``, ``presetn``
     - West
     - Metal3
     - y 1,476.30 to 1,550.22
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - West
     - Metal3
     - y 1,473.78 to 1,480.50
   * - ``tdo_oe``
     - West
     - Metal3
     - y 1,472.94
   * - ``core_clk``
     - South
     - Metal2
     - x 1,895.52
   * - ``core_rst_n``
     - South
     - Metal2
     - x 2,068.32
   * - ``scan_en``, ``scan_in[8:0]``
     - South
     - Metal2
     - x 1,996.32 to 2,004.96
   * - ``test_mode``
     - South
     - Metal2
     - x 2,071.20
   * - ``scan_out[8:0]``
     - South
     - Metal2
     - x 2,486.88 to 2,494.56
   * - ``VDD``, ``VSS``
     - West
     - TopMetal2
     - See `Power`_

Clocks
======

The three clocks are asynchronous to each other, and the block synchronizes
every crossing itself. ``core_clk`` and ``pclk`` run at 20 MHz in scan shift.
Insertion is the latest arrival at a register or SRAM clock pin after the
clock pin of the block. For ``core_clk``, skew is the spread of the arrivals
midway between their early and late values, and the mean is the mean of
those midway arrivals. For ``pclk`` and ``tck`` the skew is the spread from
the earliest to the latest arrival at the rising-edge registers, derates
included.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 20 14 14 12

   * - Clock
     - Period, ``func`` and ``mbist``
     - Period, ``shift``
     - Corner
     - Insertion (ns)
     - Skew (ns)
     - Mean (ns)
   * - ``core_clk``
     - 8.51 ns
     - 50 ns
     - slow
     - 3.206
     - 0.446
     - 2.917
   * - ``core_clk``
     - 8.51 ns
     - 50 ns
     - fast
     - 1.402
     - 0.273
     - 1.194
   * - ``pclk``
     - 20 ns
     - 50 ns
     - slow / fast
     - 1.944 / 0.864
     - 0.216 / 0.099
     -
   * - ``tck``
     - 100 ns
     - 100 ns
     - slow / fast
     - 1.173 / 0.565
     - 0.121 / 0.059
     -

The ``core_clk`` figures are measured flat over the top and the four
partitions, 21,185 clock pins with the 48 SRAM clock pins, by
``make flat-timing`` on each corner's extraction in the release run
(record 17, reports in ``build/checks/flat/lanier_fec``), and the mean is
computed from the same report. The specification asks for an insertion of
5.1 ns at most and a skew of 0.7 ns at most. The ``pclk`` and ``tck`` figures
come from the top's own finish report in the same run
(``build/lanier_fec/reports/6_final.clock.rpt``, ``make top``), which times
the nominal extraction.

Balance the MAC's ``core_clk`` tree to the mean, so that the registers on
the egress stream see the clock 2.92 ns after the block's ``core_clk`` pin at
the slow corner and 1.19 ns after it at the fast one. The egress port budgets
count from that mean, so any difference between the two trees comes off the
3.0 ns budget on one side and off hold on the other. Do the same for the
mappers on the ingress ports.

Port timing
===========

Each budget is the time that the logic outside the block may take, from the
clock edge at the block's mean register arrival to the pin for an input,
and from the pin to the capturing edge for an output. Every port has a
minimum delay of 0 ns, so an input must stay stable until the clock edge,
and an output may change from the edge on, which leaves hold on your side to
your own clock and wire delays. The budgets apply at every corner. In the hand-off SDC each one is written with
a reference pin: ``g_channel[2].u_ingress_framer.stall_limit[12]`` for
``core_clk``, ``u_apb_regs.reg_source_pt[21]`` for ``pclk`` and
``u_jtag_tap.dr_shift[10]`` for ``tck``.

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Ports
     - Clock
     - ``func`` and ``mbist`` (ns)
     - ``shift`` (ns)
   * - ``ing*_tdata``, ``ing*_tkeep``, ``ing*_tlast``, ``ing*_tvalid`` in
     - ``core_clk``
     - 3.4
     - 20.0
   * - ``ing*_tready`` out
     - ``core_clk``
     - 3.4
     - 20.0
   * - ``eg_tready`` in
     - ``core_clk``
     - 3.0
     - 20.0
   * - ``eg_tdata``, ``eg_tkeep``, ``eg_tlast``, ``eg_tuser``, ``eg_tvalid``
       out
     - ``core_clk``
     - 3.0
     - 20.0
   * - ``apb_*`` in and out
     - ``pclk``
     - 9.0
     - 20.0
   * - ``tms``, ``tdi`` in, ``tdo``, ``tdo_oe`` out
     - ``tck``
     - 45.0
     - 45.0
   * - ``scan_in[7:0]`` in, ``scan_out[7:0]`` out
     - ``core_clk``
     - 0.851
     - 20.0
   * - ``scan_in[8]`` in, ``scan_out[8]`` out
     - ``pclk``
     - 2.0
     - 20.0

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns on every clock,
with a derate of 5% early and late on cells and nets. ``scan_en`` and
``test_mode`` carry no budget. They are held at 0 in ``func`` and ``mbist``
and at 1 in ``shift``, so keep them static in each mode. The three resets
carry no budget either (see `Resets`_).

Resets
======

The three resets are active low. Each is asserted asynchronously, and
``core_rst_n`` and ``presetn`` are released through the block's own two-flop
synchronizers, which ``test_mode`` bypasses, so you can drive them from any
clock. ``trst_n`` resets the TAP directly. Inside the block each raw reset is
bounded by its clock's period, with no hold check. Every clock must run
while a reset is held.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum length
     - Rule for you
   * - ``core_rst_n``
     - 400 ns
     - The block drops ``ing*_tready`` and ``eg_tvalid`` at once and cuts
       the egress packet in progress without ``tlast``. The mappers and
       the MAC's stream side must abandon their current packet whenever
       ``core_rst_n`` is asserted and start again at a packet boundary.
       The MAC discards the part of a packet that it received without
       ``tlast``.
   * - ``presetn``
     - 40 ns
     - Reset the APB master with it. ``apb_pready`` stays 0 while it is
       held. Traffic goes on, and every channel stops at its next packet
       boundary once the reset configuration reaches the core.
   * - ``trst_n``
     - 200 ns
     - Release it at a falling edge of ``tck``, so that the next rising edge
       meets the recovery time of the TAP's flops.

The lengths are derived in Lanier-FEC interfaces, section Resets, which
also gives the effect of each reset on every port.

Power
=====

Supply enters at five taps of each rail, all on TopMetal2 along the west
edge beside the partition column. Each tap is a TopMetal2 pin of
30 x 60 um from x 5.6 to 35.6 um. Connect your grid to these taps and
nowhere else, because the block's IR analysis takes them as its only
sources.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Rail
     - Taps, y of the lower edge (um)
   * - ``VDD``
     - 264.84, 1,262.76, 2,260.68, 3,258.60, 4,256.52
   * - ``VSS``
     - 763.80, 1,761.72, 2,759.64, 3,757.56, 4,755.48

The requirement is a static drop of at most 2% per rail, 24 mV at 1.20 V, at
1.25 times the power of the virus workload. The block draws 192.2 mW over the
sustained virus window (sign-off power of the release run, record 17, each
partition counted with its own run's 31.79 mW), so at 1.25 times that each
rail carries about 200 mA through the taps. The flat IR run over both
levels (``make flat-ir``, record 25, on the re-laid TopMetal2 straps) fed
the grid at the taps alone and found
the drops below. What is left of the 2% is yours for the chip grid
between the supply and the taps, which also feeds the MAC.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - Rail
     - Drop inside the block at 1.25 x virus
     - Requirement
     - Left for the chip grid up to the taps
   * - ``VDD``
     - 0.541% (6.49 mV)
     - 2% (24 mV)
     - 1.459% (17.51 mV)
   * - ``VSS``
     - 0.545% (6.55 mV)
     - 2% (24 mV)
     - 1.455% (17.45 mV)

The worst drop of both rails lies in the egress corner under the notch,
3.3 mm (``VDD``, at a repair buffer) and 3.6 mm (``VSS``, at a ``core_clk``
leaf buffer) from the west edge. Release 1.3's straps, 10 um every 26.14 um
against 19.5 um every 30 um before, carry the current over the column on
about half the TopMetal2, so the drops are about half as large again as
release 1.2's (0.368% and 0.358%, record 23). The grid carries extra straps beside the top's
strongest clock buffers: a ``VDD`` strap at the rail ends of the strip,
``VSS`` straps around the strip's clock feed and a second strap pair along
the column's east side. The clock-tree stage sets each of the top's clock
buffers over the nearest TopMetal1 strap pair, within two strap pitches, that
has no other clock buffer within 10 um along it. The hot-spot check of the
same run found no tile more than 0.75 mV over its surroundings on either rail.
The block's planned shares, 0.625% inside each partition and
1.375% in the top at 1.25 times the virus, add up to the whole 2%, but the
drops measured there on ``VDD`` (0.141% inside the worst partition, and in the
top 0.427% at the partitions' pins and 0.541% at its own cells, record 25)
leave most of it free.

Test
====

Scan
----

Scan uses mux flops in nine chains. Chains 0 to 7 shift on ``core_clk`` and
chain 8 on ``pclk``. Each of chains 0 to 7 passes two chains of one partition
first and then 732 flops of the top, and chain 8 holds the 1,301 ``pclk``
flops of the top. The TAP's flops are not scanned. The order of every chain
is in ``build/lanier_fec/scan_chains.txt`` and
``build/fec_channel/scan_chains.txt``, written when each level is placed.

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 20 20

   * - Chain
     - Clock
     - Partition chains first
     - Top flops
     - Length
   * - 0
     - ``core_clk``
     - ``u_channel0`` 0 and 1 (955, 955)
     - 732
     - 2,642
   * - 1
     - ``core_clk``
     - ``u_channel0`` 2 and 3 (955, 954)
     - 732
     - 2,641
   * - 2
     - ``core_clk``
     - ``u_channel1`` 0 and 1
     - 732
     - 2,642
   * - 3
     - ``core_clk``
     - ``u_channel1`` 2 and 3
     - 732
     - 2,641
   * - 4
     - ``core_clk``
     - ``u_channel2`` 0 and 1
     - 732
     - 2,642
   * - 5
     - ``core_clk``
     - ``u_channel2`` 2 and 3
     - 732
     - 2,641
   * - 6
     - ``core_clk``
     - ``u_channel3`` 0 and 1
     - 732
     - 2,642
   * - 7
     - ``core_clk``
     - ``u_channel3`` 2 and 3
     - 732
     - 2,641
   * - 8
     - ``pclk``
     - none
     - 1,301
     - 1,301

Chain k enters at ``scan_in[k]`` and leaves at ``scan_out[k]``. Hold
``test_mode`` at 1 for the whole scan test. It opens every clock gate, keeps
every SRAM disabled and bypasses the reset synchronizers. Shift with
``scan_en`` at 1 and both clocks at 20 MHz at most, which takes 2,642 cycles
to load the longest chain. The scan shift check on the final netlists
(``make scan-check CHECK_STAGE=6_final``, record 17) shifted a marker through
all nine top chains and the four partition chains at these lengths.

Memory BIST
-----------

The BIST tests all 20 SRAMs at once, through their BIST ports and, when you
ask for it, once more through their functional ports. You can start it and
read it through APB or through the TAP, and both ways share one controller
and one status. The core accepts a start only when every channel is
disabled, so write 0 to ``CTRL`` first. A run with both passes ends within
10,400 ``core_clk`` cycles after the paths have drained, and it clears every
window and queue.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Step
     - APB
     - TAP
   * - Start
     - Write ``BIST_CTRL`` (0x010) with bit 0 = 1, and bit 1 = 1 for the
       functional-port pass.
     - Load ``MBIST_CTRL`` (code 1000), shift in bit 0 = 1 and bit 1 for
       the functional-port pass, and pass through Update-DR.
   * - Wait
     - Poll ``STATUS`` (0x008) until bit 1 is 0 and bit 3 (done) is 1.
     - Load ``MBIST_STATUS`` (code 1001), capture and shift until bit 21
       (done) is 1.
   * - Result
     - ``STATUS`` bit 4 (pass) and ``BIST_FAIL`` (0x014), one bit per SRAM.
     - Bit 22 (pass) and bits 19 to 0, one per SRAM.
   * - After
     - Enable the channels again through ``CTRL``.
     - Enable the channels again through ``CTRL``.

Lanier-FEC interfaces, section Memory BIST, gives the sequence and the bit
of each SRAM.

JTAG and revision
-----------------

Connect ``tdo_oe`` to the output enable of the TDO pad. It is 1 from the
falling edge of ``tck`` in Shift-IR or Shift-DR until the falling edge in
Exit1-IR or Exit1-DR, together with ``tdo``, so the pad drives the pin only
while it carries shifted data and is at high impedance otherwise, as IEEE
1149.1 asks of a chained device. ``trst_n`` low clears it at once, and it is
held at 0 while ``test_mode`` is 1, so scan test never turns the TDO driver
on. It has ``tdo``'s budget of 45 ns against ``tck`` in every mode.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Field
     - Release 1.2
     - Coding
   * - IDCODE
     - 0x24C4_6FFF
     - Bits 31 to 28 count the revisions of the RTL: 1 for releases 1.0 and
       1.1, 2 for 1.2. Part number 0x4C46, manufacturer field 0x7FF.
   * - ``ID`` (APB 0x000)
     - 0x4C46_0102
     - Part number 0x4C46 in [31:16], then the major and minor number of
       the release that brought the RTL. 1.0 and 1.1 read 0x4C46_0100.

Spare cells
-----------

Both levels hold groups of 12 spare cells for metal-only changes: two
``sg13g2_dfrbpq_1`` flops, two ``sg13g2_inv_1``, two ``sg13g2_nand2_1``,
two ``sg13g2_nor2_1``, a ``sg13g2_mux2_1``, a ``sg13g2_a22oi_1``, a
``sg13g2_buf_2`` and the ``sg13g2_tielo`` that ties every input of the
group, the flops' clock and reset included. Their outputs are open.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Level
     - Spares
     - Where
   * - ``fec_channel``
     - 22 groups, 264 cells
     - 16 over the MAC array, 3 along the pin edge of each bank row
   * - ``lanier_fec``
     - 41 groups, 492 cells
     - 8 in the strip, 5 at the corridor mouths, 11 in the band, 3 beside
       the TAP, 4 beside the APB registers, 10 in the egress corner

``runs/spares`` lists each spare with its cell, place and group. A change
takes the nearest group: cut the inputs that it needs from the group's tie
net (``spare_tie_gNN``) and join them to their signals, join the output to
its loads, and for a flop join the clock to the nearest leaf net of its
clock's tree and the reset to its domain's reset, or to 1 from a spare
inverter whose input stays tied low. The Lanier-FEC plan, section Spare
cells, gives the flow of such a change.

Release 1.3 uses one spare of the top, ``spare_g38_buf_0``, as the buffer
of FIFO slice 1's ``B_ADDR[7]``. The lists in ``runs/spares`` are release
1.2's.

Signal integrity
================

The layout flow's repair analysis estimates where switching neighbours
could push an input of a block over its slew limit, or flip a net ahead of a
set or reset pin. It flagged 30 address inputs of the egress FIFO's SRAMs in
release 1.2, at 0.36 to 0.48 ns against an aim of 0.357 ns. Their slow edges
came from weak drivers, so each now has a buffer beside its pin, and the
analysis, run again on the final layout in a session of its own, flags no
input of a block.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Analysis
     - State in release 1.3
   * - Inputs of the SRAMs and partitions against their slew limit with
       switching neighbours
     - None flagged. The 30 repaired pins read 0.08 to 0.15 ns at slow on
       the layout flow's extraction.
   * - Nets ahead of set or reset pins that neighbours could flip
     - 7 flagged, the worst ``net58505``, which could move by 0.77 of the
       supply. Not repaired (also in releases 1.1 and 1.2).
   * - Coupling delay and noise on timing paths
     - Not analysed. Sign-off and the flat timing read coupling as
       grounded capacitance.

The estimate is the layout flow's; sign-off has no noise check. Budget your
own margin for crosstalk on the block's ports.

Density fill
============

Both levels' GDS carry density fill in their top cell, on datatype 22 of
each layer. The partition's fill lies in its own cell, so that all four
copies carry it, and the top fills around the partitions and SRAMs. The kit's
filler (``filler.py`` and its macros, run from the kit's installation) fills
Activ, GatPoly, TopMetal1 and TopMetal2; own squares and strips of 1 to
4.4 um fill Metal1 to Metal5, where the kit's pattern left the levels at 21
to 27% against the 35% minimum, and top up Activ. Fill keeps the kit's
spacing to every drawn shape, rails, straps and pins included, and no Activ
or GatPoly fill lies over a cell. Fill cells of four and eight sites are
decap cells of the same width at both levels, since no Activ fill may lie
over a cell and the rows alone left Activ under its minimum.

The top's TopMetal2 supply straps cross each partition at one offset from
its origin, 10 um wide every 26.14 um, and the partition fills the 10 um
bands between them with 10 um squares in its own cell: 28.6% of the
partition, 67.0% with the straps (record 25). The top's fill keeps off the
partitions' footprints on every layer. Your chip's fill need not enter the block: the
abstract blocks every layer over the L. The top's stream carries its L as
the prBoundary (189/0), so the kit's density deck measures the block over
the L and not over its bounding box. With decap cells in the top's rows
every global density passes over the L (Activ 39.73% against 35%, record
23). The notch is yours: the kit's deck counts the part of an 800 um window
outside the prBoundary as empty, so the six windows that overlap the notch
read under their minimum on the block alone; over their part inside the L
they read 31.5 to 62.4% (``make notch-density``), and your fill of the notch
decides them in the chip. Fill adds capacitance that the
extraction of the routed database does not see; ``make fill-timing`` bounds
it by extracting the fill as grounded metal, and both levels still meet
setup and hold at the slow and fast corners (records 22 and 23).

Known limits
============

* The hand-off LEF of the top gives the bounding box as its ``SIZE``, since
  LEF has no outline other than a rectangle. Its obstructions cover every
  layer over the L only (two rectangles, cut along the die polygon by
  ``flow/abstract_outline.py``), so the notch is free for routing. A placer
  that keeps macros' boxes apart still needs a placement blockage removed
  or an overlap allowed before the MAC goes into the notch.
* The slow and fast SPEF scale the nominal extraction's capacitance by 1.12
  and 0.88, as sign-off does. The spread of wire resistance between the
  kit's corner rules (0.83 to 1.17 at the median) is modelled by neither.
* The ``pclk`` and ``tck`` clock figures are not from the flat run. They
  cover the top's registers at the nominal extraction.
* IR drop was analysed statically, with ideal sources at the taps. Your
  grid's resistance up to the taps, and dynamic drop, are not included.
* The kit's density windows that overlap the notch fail on the block alone
  (``signoff/pending``), since the deck counts a window's part outside the
  prBoundary as empty. Over their part inside the L they pass
  (``make notch-density``). Your fill of the notch, around the MAC, decides
  them in the chip.
* The top's sign-off DRC runs the kit's main rules and its density rules,
  as the release bars do at this size. The extra rules passed once on
  release 1.1's layout (``make drc-extra``, record 16); they have not run to
  their end on release 1.2's or 1.3's top. On the partition the release
  bars leave them out too; a run of its DRC without the bars passed them on
  its first filled stream of record 25, which differs from the released one
  only by three unplaced fill cells that record 25 removed.
* The TAP has no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are
  not provided.
* Coupling is analysed only by the layout flow's estimate (see `Signal
  integrity`_). Coupling delay and noise on timing paths are not analysed,
  and seven nets ahead of set or reset pins stay flagged.
* The platform's copy of the bank SRAM's Liberty views gives ``A_DOUT`` a
  maximum capacitance of zero. The layout flow reads that copy, while
  sign-off and the flat timing read the kit's, which gives 0.064 pF (Design
  review, section Findings of release 1.1, E6).
* Sign-off of both levels with the release bars is recorded in the release
  runs (records 22 and 23). The project's overview gives its result.
