=======================
Lanier-FEC integration
=======================

Lanier-FEC is delivered as one hardened block, ``lanier_fec``, which holds four
placed copies of the hardened channel partition ``fec_channel``. You place it in
the chip as an L-shaped macro that wraps the 10GbE MAC and PCS on their south
and west sides. This page tells you what to connect and what the block assumes
of its neighbours. The ports and registers are specified in Lanier-FEC
interfaces, and the reasoning behind the floorplan and budgets is in the
Lanier-FEC plan.

Views
=====

``make`` builds every view from a clean checkout. Each level has its own set.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - Partition ``fec_channel``
     - Top ``lanier_fec``
   * - GDS
     - ``build/fec_channel/6_final.gds``
     - ``build/lanier_fec/6_final.gds``, with the partition GDS merged in
   * - LEF
     - ``build/fec_channel/views/fec_channel.lef``
     - ``build/lanier_fec/views/lanier_fec.lef``
   * - Liberty
     - ``build/fec_channel/views/fec_channel_CORNER.lib`` for slow, typical and fast
     - ``build/lanier_fec/views/lanier_fec_CORNER.lib``
   * - Netlist, SPEF, SDC
     - ``build/fec_channel/6_final.v``, ``.spef``, ``.sdc``
     - ``build/lanier_fec/6_final.v``, ``.spef``, ``.sdc``

Each Liberty view is written in a session that loads only its own corner, so
the fast view carries fast clock-to-output times. The views are written from
constraints without the ports' driving cells, so the chip's own drivers are
counted once.

Outline and pins
================

The die is drawn as the L polygon, so the LEF and GDS leave the MAC and PCS
free. The notch takes the northeast third of the width and height. The
egress pins (``eg_*``) sit on the notch's two inner edges, facing the MAC.
Channels 2 and 3 enter on the west edge, channels 0 and 1 on the south edge
near the southwest corner. APB and JTAG enter on the west edge between the
first two partitions. Every input expects a driver no weaker than
``sg13g2_buf_4`` and every output is sized for 10 fF.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Frequency
     - Notes
   * - ``core_clk``
     - 117.5 MHz
     - 20 MHz in scan shift. The block's own tree has an insertion delay of at
       most 5.1 ns, so that you can balance it with the MAC's clock.
   * - ``pclk``
     - 50 MHz
     - 20 MHz in scan shift.
   * - ``tck``
     - 10 MHz
     - JTAG.

The three clocks are asynchronous to each other, and the block synchronizes
every crossing itself. The three resets are active low and asserted
asynchronously, and each is released through the block's own synchronizer.
Hold each reset for at least the minimum length that Lanier-FEC interfaces
gives in its Resets section. When you assert ``core_rst_n``, the mappers and
the MAC's stream side must abandon the packet that they are sending or
receiving and restart at a packet boundary.

Power
=====

The top distributes power on TopMetal2 (horizontal) over TopMetal1 straps of
its own. Supply enters at five taps per rail, on TopMetal2, all on the west
edge beside the partition column. Connect the chip's grid to these taps and nowhere else:
the top's IR analysis takes them as its only sources. The top's TopMetal2
stays at least 5 um inside the notch edges, so that the MAC's grid can run
along them without breaking the TopMetal2 spacing rule of the kit.

Test
====

Scan uses mux flops. The top has nine chains (``scan_in[8:0]``,
``scan_out[8:0]``): chains 0 to 7 hold the ``core_clk`` flops of the top and
the four partitions, and chain 8 the ``pclk`` flops. Each of chains 0 to 7
passes two partition chains first and the top's flops after them. The
order of every chain is written to ``scan_chains.txt`` in each level's
build folder. The TAP's flops are not
scanned. Hold ``test_mode`` at 1 for the whole scan test: it forces the clock
gates open, keeps the SRAMs disabled and bypasses the reset synchronizers.

Memory BIST runs at core speed and is started and read through the TAP or
through APB. Disable every channel first. The TAP has no boundary-scan
register, so EXTEST and SAMPLE/PRELOAD are not implemented, and ``tdo`` is
driven low outside the shift states: give it a tri-state pad if your board
chains several devices.
