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

This page describes release 1.4. Its top is laid out again from the RTL of
release 1.2 with four mends at the ports (Lanier-FEC plan, Release 1.4 as a
new run of the top), and its partition is release 1.3's. The top's layout
then gets release 1.3's tape-out stage: the egress FIFO's SRAM address inputs
that switching neighbours could slow get a buffer beside the pin, the
TopMetal2 straps fall at one offset over every partition, and the GDS
carries density fill. A last stage buffers the one net that the hand-off's
extraction found over its slew limit, with a buffer at each mouth of the
channel through which it crosses the partition column, and sets two clock
buffers over their supply straps. The pins, the outline and the abstract
of the top are those of releases 1.2 and 1.3, and the parasitics and the
timing views agree with sign-off's.

Every figure below names the run that made it. Unless a row says otherwise,
it comes from the runs of release 1.4's layout in record 27, and the
partition's own figures from its release run of record 26. The figures will change
with a new layout, so each sits in a table of its own.

Hand-off
========

``make`` collects both levels of release 1.4 into ``build/release14/handoff``.
It reads the layouts where ``make`` built them and rebuilds nothing that
``make`` would not. The ``MANIFEST`` names ``flow/fill.py`` and its log as
the source of each level's GDS, and as that of each netlist
``flow/tapeout.tcl`` for the partition and ``flow/slew_eco.tcl`` for the top,
with their logs. ``build/tapeout/handoff``, ``build/eco/handoff`` and
``build/handoff`` hold release 1.3's, 1.2's and 1.1's views, rebuilt as the
starts of the partition's ECOs and as references.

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
extraction. The tape-out stage then puts a buffer beside each of 20 SRAM
address inputs (see `Signal integrity`_), and the last stage buffers the one
net that the hand-off's extraction found over its slew limit, at both mouths
of the channel through which it crosses the partition column.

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
     - +0.997 / +0.201
     - +2.888 / +0.124
     - +3.629 / +0.061
   * - ``shift``
     - +4.146 / +0.340
     - +4.334 / +0.199
     - +4.447 / +0.109
   * - ``func``, fill as grounded metal
     - +0.976 / +0.221
     -
     - +3.613 / +0.079

These come from ``make flat-timing`` and ``make fill-timing`` on release
1.4's layouts (record 27), with the logs in ``build/release14/checks/flat``
and ``build/release14/checks/fill_bound``. The worst setup and hold lie
inside the partitions. Neither run found a pin over its slew or load limit;
the pin nearest its limit was an egress FIFO address pin at 0.350 ns
against 0.595 ns at slow. The net that crosses the partition column in the
middle channel, between the slew stage's two buffers, reads 1.710 ns at its
end at slow, and 1.735 ns with the fill as grounded metal, against its limit
of 2.507 ns (record 27).

Sign-off's figures, which time each level on its own extraction with the
partition by its Liberty views at the top, are in the README and in the
release runs (records 26 and 27).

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
(record 27).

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
     - 3.572
     - 0.538
     - 3.115
   * - ``core_clk``
     - 8.51 ns
     - 50 ns
     - fast
     - 1.798
     - 0.415
     - 1.413
   * - ``pclk``
     - 20 ns
     - 50 ns
     - slow / fast
     - 1.750 / 0.830
     - 0.226 / 0.105
     -
   * - ``tck``
     - 100 ns
     - 100 ns
     - slow / fast
     - 1.149 / 0.537
     - 0.125 / 0.057
     -

The ``core_clk`` figures are measured flat over the top and the four
partitions, 21,191 clock pins with the 48 SRAM clock pins, by
``make flat-timing`` on each corner's hand-off extraction of release 1.4
(record 27, reports in ``build/release14/checks/flat/lanier_fec``), and the
mean is computed from the same report. The specification asks for an
insertion of 5.1 ns at most and a skew of 0.7 ns at most. The ``pclk`` and
``tck`` figures come from the finish report of the top's full-flow step in
the same build (``build/release14/run/lanier_fec/reports/6_final.clock.rpt``),
which times the router's extraction. The later steps of release 1.4 leave
the ``pclk`` and ``tck`` trees as they are but for one ``pclk`` inverter
that the slew stage moves 10 um along its row.

Balance the MAC's ``core_clk`` tree to the mean, so that the registers on
the egress stream see the clock 3.115 ns after the block's ``core_clk`` pin at
the slow corner and 1.413 ns after it at the fast one. Any difference between
the two trees comes off the 3.0 ns egress budget on one side and off hold on
the other. Do the same for the mappers on the ingress ports.

Port timing
===========

Each budget is the time that the logic outside the block may take, from the
clock edge at the block's mean register arrival to the pin for an input,
and from the pin to the capturing edge for an output. Every port has a
minimum delay of 0 ns, so an input must stay stable until the clock edge,
and an output may change from the edge on, which leaves hold on your side to
your own clock and wire delays. The budgets apply at every corner.

Two ``core_clk`` registers sit at the flat mean at both corners:
``u_egress_fifo.write_data[43]`` (3.111 ns at slow, 1.394 ns at fast) and
``u_egress_merge.tag_channel[1]`` (3.099 ns and 1.392 ns), both in the egress
corner. In the hand-off SDC each budget is written with the reference pin
that the constraints choose at the mean arrival in the top's own session,
where each partition is its timing view: the clock pin of FIFO slice 2's SRAM
(``u_egress_fifo.g_slice[2].u_ram.u_macro/A_CLK``) for ``core_clk``, which
sits 0.086 ns after the flat mean at slow (3.201 ns) and 0.018 ns after it
at fast (1.431 ns), ``u_cfg_sync.u_loaded_sync.meta`` for ``pclk`` and
``u_jtag_tap.u_status_sync.meta[13]`` for ``tck``.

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
1.25 times the power of the virus workload. The block draws 192.67 mW over
the sustained virus window (sign-off power of release 1.4, record 27, each
partition counted with its own run's 31.83 mW), so at 1.25 times that each
rail carries about 200 mA through the taps. The flat IR run over both levels
(``make flat-ir``, record 27) fed the grid at the taps alone and found the
drops below. What is left of the 2% is yours for the chip grid between the
supply and the taps, which also feeds the MAC.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - Rail
     - Drop inside the block at 1.25 x virus
     - Requirement
     - Left for the chip grid up to the taps
   * - ``VDD``
     - 0.569% (6.83 mV)
     - 2% (24 mV)
     - 1.431% (17.17 mV)
   * - ``VSS``
     - 0.564% (6.76 mV)
     - 2% (24 mV)
     - 1.436% (17.24 mV)

The worst drop of both rails lies in the egress corner under the notch, at
``core_clk`` tree buffers 3.5 mm (``VDD``) and 2.7 mm (``VSS``) from the west
edge. The straps, 10 um every 26.14 um, carry the current over the column
at one offset over every partition. The grid carries extra straps beside the
top's strongest clock buffers: a ``VDD`` strap at the rail ends of the strip,
``VSS`` straps around the strip's clock feed and a second strap pair along
the column's east side. The clock-tree stage sets each of the top's clock
buffers over the nearest TopMetal1 strap pair, within two strap pitches, that
has no other clock buffer within 10 um along it, and the last stage sets
two that later steps had pushed off their pair back over it. The hot-spot
check of the same run found no tile of 20 um more than 0.75 mV over its
surroundings on either rail. The block's
planned shares, 0.625% inside each partition and 1.375% in the top at 1.25
times the virus, add up to the whole 2%, but the drops measured there on
``VDD`` (0.141% inside the worst partition, and in the top 0.427% at the
partitions' pins and 0.569% at its own cells, record 27) leave most of it
free.

Test
====

Scan
----

Scan uses mux flops in nine chains. Chains 0 to 7 shift on ``core_clk`` and
chain 8 on ``pclk``. Each of chains 0 to 7 passes two chains of one partition
first and then 731 to 733 flops of the top, and chain 8 holds the 1,301
``pclk`` flops of the top. The TAP's flops are not scanned. The order of
every chain is in ``build/release14/lanier_fec/scan_chains.txt`` and
``build/tapeout/fec_channel/scan_chains.txt``, copied from the placement of
each level.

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
     - 733
     - 2,643
   * - 1
     - ``core_clk``
     - ``u_channel0`` 2 and 3 (955, 954)
     - 733
     - 2,642
   * - 2
     - ``core_clk``
     - ``u_channel1`` 0 and 1
     - 733
     - 2,643
   * - 3
     - ``core_clk``
     - ``u_channel1`` 2 and 3
     - 731
     - 2,640
   * - 4
     - ``core_clk``
     - ``u_channel2`` 0 and 1
     - 733
     - 2,643
   * - 5
     - ``core_clk``
     - ``u_channel2`` 2 and 3
     - 733
     - 2,642
   * - 6
     - ``core_clk``
     - ``u_channel3`` 0 and 1
     - 733
     - 2,643
   * - 7
     - ``core_clk``
     - ``u_channel3`` 2 and 3
     - 733
     - 2,642
   * - 8
     - ``pclk``
     - none
     - 1,301
     - 1,301

Chain k enters at ``scan_in[k]`` and leaves at ``scan_out[k]``. Hold
``test_mode`` at 1 for the whole scan test. It opens every clock gate, keeps
every SRAM disabled and bypasses the reset synchronizers. Shift with
``scan_en`` at 1 and both clocks at 20 MHz at most, which takes 2,643 cycles
to load the longest chain. The scan shift check on the final netlists
(``make scan-check CHECK_STAGE=6_final``, record 27) shifted a marker through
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
     - Releases 1.2 to 1.4
     - Coding
   * - IDCODE
     - 0x24C4_6FFF
     - Bits 31 to 28 count the revisions of the RTL: 1 for releases 1.0 and
       1.1, 2 for 1.2 to 1.4. Part number 0x4C46, manufacturer field 0x7FF.
   * - ``ID`` (APB 0x000)
     - 0x4C46_0102
     - Part number 0x4C46 in [31:16], then the major and minor number of
       the release that brought the RTL revision. 1.0 and 1.1 read
       0x4C46_0100. Release 1.4's mends keep release 1.2's revision, so
       its ``ID`` and IDCODE do not tell it from 1.2 or 1.3.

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

Release 1.4's tape-out stage uses one spare of the top, ``spare_g38_buf_0``,
as the buffer of FIFO slice 1's ``B_ADDR[2]``. The lists in ``runs/spares``
are the partition's of release 1.2, which releases 1.3 and 1.4 keep, and the
top's of release 1.4.

Signal integrity
================

The layout flow's repair analysis estimates where switching neighbours
could push an input of a block over its slew limit, or flip a net ahead of a
set or reset pin. On release 1.4's new layout it flagged 20 address inputs
of the egress FIFO's SRAMs, at 0.357 to 0.505 ns against an aim of 0.357 ns
(30 in release 1.2's). Their slow edges come from weak drivers, so each has a
buffer beside its pin, and the analysis, run again on the final layout in a
session of its own, flags no input of a block.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Analysis
     - State in release 1.4
   * - Inputs of the SRAMs and partitions against their slew limit with
       switching neighbours
     - None flagged on the final layout after the repair of 20 pins
       (record 27).
   * - Nets ahead of set or reset pins that neighbours could flip
     - 6 flagged on the final layout in the check's own session, the worst
       ``net56563``, which could move by 0.77 of the supply. Not repaired
       (7 in releases 1.1 to 1.3).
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
partition, 67.0% with the straps (records 25 and 26). The top's fill keeps off the
partitions' footprints on every layer. Your chip's fill need not enter the block: the
abstract blocks every layer over the L. The top's stream carries its L as
the prBoundary (189/0), so the kit's density deck measures the block over
the L and not over its bounding box. With decap cells in the top's rows
every global density passes over the L (Activ 39.71%, TopMetal2 51.52%, record 27). The
notch is yours: the kit's deck counts the part of an 800 um window outside
the prBoundary as empty, so the six windows that overlap the notch read
under their minimum on the block alone; over their part inside the L they
read 31.5 to 62.8% (``make notch-density``), and your fill of the notch
decides them in the chip. Fill adds capacitance that the extraction of the
routed database does not see; ``make fill-timing`` bounds it by extracting
the fill as grounded metal, and both levels still meet setup and hold at the
slow and fast corners with no pin over its slew or load limit (record 27,
see `Hand-off`_).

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
  their end on release 1.2's, 1.3's or 1.4's top. On the partition the release
  bars leave them out too; a run of its DRC without the bars passed them on
  its first filled stream of record 25, which differs from the released one
  only by three unplaced fill cells that record 25 removed.
* The TAP has no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are
  not provided.
* Coupling is analysed only by the layout flow's estimate (see `Signal
  integrity`_). Coupling delay and noise on timing paths are not analysed,
  and six nets ahead of set or reset pins stay flagged.
* The platform's copy of the bank SRAM's Liberty views gives ``A_DOUT`` a
  maximum capacitance of zero. The layout flow reads that copy, while
  sign-off and the flat timing read the kit's, which gives 0.064 pF (Design
  review, section Findings of release 1.1, E6).
* Sign-off of both levels with the release bars is recorded in the release
  runs (records 26 and 27). The project's overview gives its result.
