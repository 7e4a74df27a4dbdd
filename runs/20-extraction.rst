Extraction against sign-off's
=============================

Release 1.2's ECO found a net whose slew sign-off read at 3.2 ns where the
flow's slow extraction read 2.1 ns (record 18). This record compares the
flow's parasitics with sign-off's net by net on release 1.2's layouts, finds
the causes, and gives the figures after the fix.

Comparison
----------

``scripts/spef_compare.py`` reads two SPEF files and, for each net that
sign-off's holds, takes the total capacitance (ground and coupling, each
file's units applied) and the Elmore delay from the driver to the farthest
load, with coupling counted as grounded. Nets under 0.5 fF or 0.5 ps in
sign-off's file are left out of that figure's ratio. Sign-off's files are
``build/signoff/*_eco/parasitics/*.spef`` of release 1.2's whole runs; the
flow's are ``build/eco/*/spef``. The ratio is flow over sign-off:

.. list-table::
   :header-rows: 1
   :widths: 22 10 34 34

   * - Level and corner
     - Nets
     - Capacitance: median, p95, range
     - Elmore delay: median, p95, range
   * - partition, slow
     - 26,493
     - 1.084, 1.261, 0.954 to 1.807
     - 0.318, 0.686, 0.123 to 1.026
   * - partition, typical
     - 26,184
     - 1.066, 1.238, 0.940 to 1.786
     - 0.283, 0.588, 0.120 to 0.874
   * - partition, fast
     - 25,769
     - 1.044, 1.209, 0.925 to 1.756
     - 0.248, 0.496, 0.111 to 0.726
   * - top, slow
     - 48,112
     - 1.079, 1.312, 0.821 to 1.941
     - 0.343, 0.878, 0.114 to 3.365
   * - top, typical
     - 47,505
     - 1.062, 1.282, 0.867 to 1.917
     - 0.305, 0.744, 0.109 to 2.773
   * - top, fast
     - 46,600
     - 1.042, 1.243, 0.866 to 1.644
     - 0.267, 0.617, 0.103 to 2.222

The Elmore columns count the nets over 0.5 ps (7,470 to 18,835). The worst
nets by capacitance are small ones: ``_11283_`` of the partition reads
1.589 fF against 0.880 fF at slow, ``net62212`` of the top 1.189 fF against
0.613 fF. By delay they are short nets whose delay is mostly vias
(``u_window_ctrl.table_len[87]`` 0.063 ps against 0.509 ps at slow), and one
top net, ``net44617``, that the flow reads 3.4 times slower (17.7 ps against
5.3 ps).

Causes
------

Two differences explain every ratio. They were taken apart on the
partition's typical corner, with the same DEF and rules on both sides.

1. **Via resistance.** The platform's RC script, which the layout stages
   source for wire estimates, sets each cut layer's resistance at 2 ohm
   (``Via1`` to ``Via4``), 0.4 ohm (``TopVia1``) and 0.22 ohm (``TopVia2``),
   a tenth of the technology LEF's 20, 4 and 2.2 ohm. The database keeps
   those values, and the extractor reads via resistance from it. Sign-off
   reads the LEF's. With the LEF's values the router's Elmore ratio went from
   a median of 0.283 to 0.986.
2. **The extractor.** The router's extraction and OpenROAD's, which sign-off
   runs, read the same layout, rules and via resistances differently: the
   router gave a median 6.6% more capacitance (0.940 to 1.786) and an Elmore
   ratio of 0.669 to 1.293. Its older extraction versions, which it can still
   select, gave a median of 1.030 and up to 1.760. OpenROAD's extraction of the DEF
   with the LEF's via resistances gave sign-off's file to the last digit.

Sign-off's corners scale the nominal extraction's capacitance by 1.12
(slow) and 0.88 (fast) and leave resistance as it is. The flow scaled the
kit's reference rules by its max and min rules, resistance by 1.17 at slow
(Lanier-FEC plan, Parasitics and corners), which made its slow corner a
little more pessimistic and hid a share of the via gap.

The net of record 18
--------------------

The second patch of record 18 was rebuilt from commit f79c617, whose patch
generator made it (same 7 points, 27 cells, 122 nets routed clean). The net
is ``net69685``: a repair buffer at the west edge drives the copy of
``apb_pwrite`` 1.73 mm east to ``eco_cell_15/A_N`` and ``eco_cell_5/B``, over
2,480 um of wire (Metal4 1,368 um, Metal3 540, Metal5 473, Metal2 100) with
248 vias, 246 of them in series on the way to the loads, since the route
steps between Metal4 and Metal5.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, slow corner
     - Flow's extraction
     - Sign-off's recipe
   * - Total capacitance
     - 0.593 pF
     - 0.525 pF
   * - Total resistance
     - 1,751 ohm
     - 6,103 ohm
   * - Elmore delay to the loads
     - 518 ps
     - 1,590 ps
   * - Slew at both loads (rise)
     - 2.098 ns
     - 3.200 ns

The vias explain the whole gap: at 20 ohm they add 4.96 kohm to about
1.1 kohm of wire, and swapping that one setting moves the slew by +1.35 to
+1.52 ns, by the order of the swaps. The router's larger capacitance
(-0.20 to -0.33 ns) and the flow's resistance scaling (-0.05 to -0.09 ns)
pull the other way. The 5% net derate changes delay, not slew. On that
rebuild sign-off's recipe puts eight pins of five nets over their limit,
four more nets of the same form (2.4 to 2.7 mm, 200 to 237 vias), none of
them over on the flow's file.

Fix
---

From release 1.3, ``flow/parasitics.tcl`` extracts each routed level once
in OpenROAD, from its DEF with the kit's views read afresh, so that the cut
layers keep the technology LEF's resistances, which it prints and checks.
The rules are the kit's nominal OpenRCX rules, and that file is the typical
corner; ``flow/spef_scale.py`` writes the slow and fast files with every
capacitance times 1.12 and 0.88. The Liberty views, the flat timing and the
hand-off read these files. Release 1.1's and 1.2's rules stay as they were,
so that make still rebuilds their layouts and views.

On release 1.2's layouts the new files equal sign-off's at every net of both
levels and corners (ratio 1.0000, none outside 0.2%). In ``make signoff``,
``make spef-compare`` compares the release's files with those of its own
sign-off runs and fails on any net outside 0.2%: both come from one engine,
layout and set of rules, so only the six digits of SPEF round them apart,
while any other change (rules, via resistance, engine, layout) moves nets by
far more. ``make spef-compare-fails`` doubles one net's capacitance and sees
the comparison fail with that net at a ratio of 2.0000.

Before and after
----------------

Figures on release 1.2's layouts: the flow's parasitics before, the new
ones after. Partition boundary arcs (``make boundary-arcs``), worst arc of
each kind:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc
     - Before
     - After
     - Difference
   * - slow setup, ``out_tready``
     - 2.268 ns
     - 2.199 ns
     - -0.069 ns
   * - slow clock to output, max, ``out_tdata[10]``
     - 4.868 ns
     - 4.853 ns
     - -0.015 ns
   * - fast hold, ``scan_in[0]``
     - 0.516 ns
     - 0.554 ns
     - +0.038 ns
   * - fast clock to output, min, ``out_tuser[65]``
     - 0.734 ns
     - 0.767 ns
     - +0.033 ns

Flat timing over both levels (``make flat-timing``), worst of func and
mbist, and shift:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - slow, func and mbist
     - +0.842 ns
     - +0.973 ns
     - +0.214 ns
     - +0.201 ns
   * - slow, shift
     - +4.209 ns
     - +4.197 ns
     - +0.339 ns
     - +0.340 ns
   * - typical, func and mbist
     - +2.691 ns
     - +2.851 ns
     - +0.128 ns
     - +0.124 ns
   * - typical, shift
     - +4.395 ns
     - +4.375 ns
     - +0.201 ns
     - +0.199 ns
   * - fast, func and mbist
     - +3.482 ns
     - +3.633 ns
     - +0.045 ns
     - +0.061 ns
   * - fast, shift
     - +4.504 ns
     - +4.478 ns
     - +0.116 ns
     - +0.109 ns

Setup rose where the flow's resistance scaling and larger capacitance had
made it worse than sign-off's (the top's setup slack is +0.974 ns in
sign-off). Hold fell by up to 13 ps in places and stays met. The pin nearest
its slew limit is an egress FIFO address pin before and after:
``u_egress_fifo.g_slice[2].u_ram.u_macro/B_ADDR[2]`` at 0.484 ns against
0.595 ns at slow before, ``g_slice[0]``'s ``B_ADDR[2]`` at 0.483 ns after.
These are the pins that release 1.3 buffers (record 21).

Not checked
-----------

The comparison covers nets that sign-off's SPEF holds. It reads each
resistor network as a tree from the driver, so a loop's extra resistors are
left out of the Elmore delay on both sides alike. The partition's views and
the flat timing before the fix were not rerun with the old extraction on
1.3's layouts; the before figures above are release 1.2's.
