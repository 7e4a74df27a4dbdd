ECO of release 1.2
==================

Release 1.2 adds the TDO output enable ``tdo_oe`` and a new revision in
``ID`` (0x4C46_0102) and the IDCODE (version 2), as an ECO on release 1.1's
routed layouts, with spare cells at both levels and the top's pins frozen
(Lanier-FEC plan, Release 1.2 as an ECO). All layout runs used 8 threads.

Start
-----

``make`` rebuilt release 1.1 from the frozen tree, the top's floorplan now
taking its pins from ``flow/lanier_fec/pins.txt``. Partition and top took
3 min 10 s together. The DEFs are byte for byte release 1.1's, whose top DEF
record 17 gives and whose partition DEF is release 1.0's:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - DEF
     - SHA-256
   * - ``fec_channel/6_final.def``
     - 5462fe14c201a7dc5925... (as in releases 1.0 and 1.1)
   * - ``lanier_fec/6_final.def``
     - 3514b6f10c1ca5cab009410362dbf5c188ce6aaacc467abbb30972837b660b20 (record 17)

The abstract ``lanier_fec.lef`` (d14c0022...) and the partition's slow,
typical and fast Liberty views (ff94e2cf..., 7dd86478..., fd4fece0...) equal
the hand-off of release 1.1 too. The GDS files differ only in the dates in
their headers.

Pin file
--------

``scripts/pin_file.py`` wrote the pin file from release 1.1's abstract, 563
ports, and put ``tdo_oe`` at Metal3, y 1,472.84 to 1,473.04 um on the west
edge: the JTAG and APB pins fill every slot of 0.84 um from ``trst_n``
(1,473.78 um) up to 1,550.22 um, and the slot below ``trst_n`` keeps that
spacing. The top flow on release 1.1's netlist with the pin file gave 1.1's
pins and every other line of the DEF unchanged; ``place_pin`` marks the edge
pins ``FIXED`` where the placer of 1.1 had left them ``PLACED``, so the
floorplan gives them back that status and the DEF is then byte for byte
1.1's, as above. ``make pin-file-fails`` runs the floorplan on a copy of the
file without ``tdo``, which stops with ``the pin file ... has no line for
port tdo``.

Functional patch
----------------

The patched RTL synthesized to 32,375 cells against 31,700 for release 1.1:
a small change of RTL moves the whole mapping, so the two netlists cannot be
compared cell by cell. ``scripts/eco_patch.py`` compared them by simulation
(262,144 random values, 10 s, 2.1 GB) and found the changed points, the same
at three seeds::

    changed  u_apb_regs.prdata[1]$_DFFE_PP0P_ D
    changed  u_jtag_tap.dr_shift[28]$_DFFE_PN0P_ D
    changed  u_jtag_tap.dr_shift[29]$_DFFE_PN0P_ D
    added    u_jtag_tap.tdo_shifting$_DFF_NN0_ CLK
    added    u_jtag_tap.tdo_shifting$_DFF_NN0_ D
    added    u_jtag_tap.tdo_shifting$_DFF_NN0_ RESET_B
    added    tdo_oe

The patch took three tries.

1. Each changed point took the new netlist's whole fan-in cone, 26 cells and
   the register, and 12 cells of the old cones were swept, two of them hold
   buffers. The ``ID`` cone's inputs joined the APB address nets where the
   old netlist names them, at the west edge: repair hung 1.8 mm branches on
   them, the detailed route ended after 15 min with 20 violations where the
   branches crossed ("more nets than tracks"), and the stage's antenna
   repair then put jumpers on 530 nets of the whole top and left 11 antenna
   violations. The run failed its checks after 21 min.
2. Each cone input now took the copy of its signal nearest the cell, and the
   antenna repair held every net that was not routed again. The ECO routed
   122 nets clean in 17 s, and flat timing, scan, four-state and BIST runs
   passed on it. The top's whole sign-off then failed electrical: 3.2 ns of
   slew at two copied cells (``eco_cell_15/A_N``, ``eco_cell_5/B``, limit
   2.507 ns), on a net that a repair buffer at the west edge drove across
   1.7 mm. The flow's own slow extraction read 2.1 ns there, and the flat
   run none over. The sign-off run was stopped.
3. A changed register whose new input differs from its old one exactly by
   the values of a net of the routed database now keeps its cone and takes
   one gate on its old input and that net. A cone input joins the copy of
   its signal whose driver is nearest, and a signal driven only from more
   than 150 um away gets a buffer of its own beside its nearest pin.

The third patch (``build/eco/lanier_fec/eco/points.txt``)::

    gate     u_apb_regs.prdata[1]$_DFFE_PP0P_ D sg13g2_or2_1 A=old B=_02310_
    gate     u_jtag_tap.dr_shift[28]$_DFFE_PN0P_ D sg13g2_nor2b_1 B_N=old A=_18977_
    gate     u_jtag_tap.dr_shift[29]$_DFFE_PN0P_ D sg13g2_or2_1 A=old B=_18977_
    # 4 cone cells copied, 3 gates on old inputs, 1 registers added

``_02310_`` is the decoded read of ``ID`` and ``_18977_`` the decoded
Capture-DR of IDCODE. ``tdo_shifting`` takes its clock from the net of
``u_jtag_tap.instruction[0]`` (a leaf of the ``tck`` tree that clocks the
falling-edge registers) and its reset from that of
``u_jtag_tap.ir_shift[0]``. Its cone is three cells, and ``tdo_oe`` one AND
gate; two local buffers make ten cells in all, and no cell of release 1.1
is removed. The stage's repair added two buffers (on ``tdo_oe``'s 2.1 mm
net to its pin and on a net over its fanout limit), routed 65 nets clean,
and reported wns +1.049 ns and worst hold +0.252 ns, as for release 1.1.
Sign-off's frozen, equiv, electrical and slack checks passed on it
(``--only``, 2 min 39 s) before its whole run. Built twice, the ECO gave the
same DEF.

ECO figures
-----------

The flow's own report after each ECO, and the frozen figures of each
level's sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``fec_channel``
     - ``lanier_fec``
   * - Spare cells (groups of 12)
     - 264 (22), 0.98% of 26,806
     - 492 (41), 1.00% of 49,245
   * - Patch cells, repair buffers
     - none
     - 10, 2
   * - cells_added / cells_removed
     - 264 / 0
     - 504 / 0
   * - cells_resized / cells_moved
     - 0 / 0
     - 0 / 0
   * - Nets routed by the stage / nets_rerouted
     - 22 / 82
     - 65 / 306
   * - Fill cells removed / added
     - 436 of 71,942 / 220
     - 769 of 521,467 / 389
   * - Routing, antenna, placement violations
     - 0, 0, 0
     - 0, 0, 0

``nets_rerouted`` counts the neighbours that the router moved as well. The
top's frozen table keeps placement, pins, pin order, outline, ports and the
clock tree; its exceptions are ``tdo_oe``, ``trst_n`` (whose neighbour in
the west edge's order is now ``tdo_oe``), the new register and the spare
flops (new cells with their clock tied low). The partition's keeps logic and
the clock tree besides, with the spares as its only exception. The first
top patch failed the frozen check on its 12 swept cells, and the spare flops
failed the clock tree until they were excepted.

Abstracts and views
-------------------

``make lef-compare``: the partition's abstract is unchanged, and the top's
has the same size, obstructions and pin shapes with ``tdo_oe`` added. One
pin, ``ing0_tdata[33]``, carries new antenna figures, because the router
moved its net. ``make lef-compare-fails`` sees the comparison fail without
``tdo_oe`` listed.

``make boundary-arcs BOUNDARY_BEFORE=build/fec_channel/views``, with the ECO's
variables, set the new partition views beside release 1.1's. Every arc is
the same at each corner to the picosecond, and the views differ only in the
cell area that they state. The worst of each table, before (1.1) and after
(1.2), in ns:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc, before / after
     - slow
     - typical
     - fast
   * - Setup, worst (``out_tready``)
     - 2.268 / 2.268
     - 1.391 / 1.391
     - 0.855 / 0.855
   * - Hold, worst (``scan_in[0]``)
     - 1.258 / 1.258
     - 0.784 / 0.784
     - 0.516 / 0.516
   * - Clock to output, largest (``out_tdata[10]``)
     - 4.868 / 4.868
     - 2.969 / 2.969
     - 1.870 / 1.870
   * - Clock to output, smallest (``out_tuser[65]``)
     - 1.815 / 1.815
     - 1.117 / 1.117
     - 0.734 / 0.734

Checks
------

On the ECO's final netlists and extractions (``make eco-checks`` without the
flat IR, whose power tables come from the whole sign-off runs): scan shift
through all 9 chains of the top and the 4 of the partition, four-state after
reset (20 control outputs, ``tdo_oe`` among them), geometry, both LEF
comparisons, memory BIST through the TAP clean and with each of the three
stuck bits, all passed in 2 min 52 s. Flat timing, worst of the three
modes, before (1.1) and after (1.2), in ns:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Setup
     - Hold
     - Hold across partition ports
   * - slow
     - +0.843 / +0.842
     - +0.214 / +0.214
     - +1.006 / +1.006
   * - typical
     - +2.691 / +2.691
     - +0.127 / +0.128
     - +0.588 / +0.588
   * - fast
     - +3.482 / +3.482
     - +0.045 / +0.045
     - +0.345 / +0.345

Clock insertion 3.206 ns and skew 0.446 ns at slow, as in 1.1; no pin over
its slew or load limit.

Benches
-------

On the patched RTL, ``make bench`` passed all eleven runs; the ``mbist`` run
checked ``tdo_oe`` after 4,659 falling edges of ``tck`` in all 16 controller
states, 1,220 of them with the enable on and 96 held off by ``test_mode``,
with ``trst_n`` asserted in seven states and in both phases of ``tck``.
``tb/unit/run.sh`` passed its six benches. Four mutants of the enable logic,
each run once on ``test=mbist`` in a scratch copy, failed the bench:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - First error
   * - Shift-IR dropped from the enable
     - ``tdo_oe is 0 after a falling edge of tck in TAP state TAP_SHIFT_IR
       with test_mode 0, expected 1``
   * - ``test_mode`` gate removed
     - ``tdo_oe is 1 1 ps after test_mode rose in Shift-DR``
   * - Rising edge of ``tck``
     - ``tdo_oe changed to 1 while tck was high``
   * - No asynchronous reset
     - ``tdo_oe 1 and tdo 0 1 ps after trst_n in TAP_SHIFT_DR``

Sign-off
--------

``signoff run signoff/fec_channel_eco.toml -j 8 --record``: SIGNOFF PASS,
30 passed, in 14 min 39 s, frozen 8 of 8 (logic, clock tree, placement,
pins, pin order, outline, ports, listed). Its figures equal release 1.1's:
setup +0.997 ns, hold +0.061 ns, 31.79 mW, IR 0.031%.

``signoff run signoff/lanier_fec_eco.toml -j 8 --record`` on the third
patch: 30 passed and gate simulation failed, in 28 min::

    FAIL  gatesim      21 of 22 items passed, 773 s
        fail final/test=mbist: fails from seed1, seed2, seed3, ones: %Error:
        window_ctrl.sv:748: Assertion failed in
        lanier_fec_tb.dut.u_u_channel0.u_window_ctrl.a_keep_contiguous

The new ``test=mbist`` drove the TAP with ``test_mode`` and ``scan_en`` at 1
while ``core_clk`` and ``pclk`` ran. The final netlist has scan chains, which
then shifted and fed the partitions words that no mapper sends; the RTL and
the synthesized netlist have none, so only the final netlist failed. The
bench now stops those two clocks in that phase (the TAP runs on ``tck``
alone). The simulator ran ``test=mbist`` of the new bench on the final top
netlist with the partition's RTL (pass) and of the old one (fail), and on the
RTL (pass). Every other check passed; the run wrote the top's figures to
``runs/signoff.csv``, which release 1.2's run then met (record 19).

Before and after, sign-off of the top (release 1.1 from record 17):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1
     - 1.2
   * - Setup slack, slow corner
     - +0.975 ns
     - +0.974 ns
   * - Hold slack, worst corner
     - +0.145 ns
     - +0.145 ns
   * - Power over the sustained virus window
     - 192.2 mW
     - 192.2 mW
   * - Static IR drop, VDD
     - 0.171%
     - 0.171%
   * - Synthesized cells
     - 31,692
     - 31,774
   * - Cell area
     - 885,984 um2
     - 893,641 um2
   * - Mutants caught, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 17 of 20

``tdo_oe`` has no limit of its own in the locked limits, so the ECO's
configuration gives it ``tdo``'s 45 ns under ``[[timing.port]]``. Its slack
from the sign-off timing (``timing/MODE/CORNER/sta.tsv``), with ``tdo``
beside it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``func`` and ``mbist``
     - ``tdo_oe``
     - ``tdo``
   * - Output setup, slow / fast
     - +2.881 / +4.031 ns
     - +4.273 / +4.511 ns
   * - Output hold, slow / fast
     - +51.457 / +50.539 ns
     - +50.376 / +50.165 ns

In ``shift`` ``test_mode`` holds ``tdo_oe`` at 0, so it has no path there.
