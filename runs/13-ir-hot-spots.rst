IR hot spots on the flat map
============================

The flat IR run of record 10 had its worst drop, 0.436% on VDD, at the clock
feed of the strip on the column's east side. This run defines hot spots on
the flat map (Lanier-FEC plan, section Power, IR hot spots), lists them on that map,
and clears them by two changes of the flow. The layout before is the routed
top of record 10. Each layout after was built by the whole flow of the top,
from the floorplan on, against the same routed partition.

Every drop here is at 1.25 times the power tables of the last whole sign-off
run of each level (the top 63.13 mW, each partition 30.80 mW, 232.9 mW in
all). Those tables average the whole bench workload. The tables of the
sustained virus window were not measured in time for this run.

Definition
----------

Tiles are 20 um. A tile's surroundings are the median of the top's tiles
within 200 um, and a hot spot is a group of joined tiles that stand more
than 0.75 mV over their surroundings. That is a tenth of the partition's
share, 0.05% of the supply at the virus power and 0.0625% at 1.25 times it. The texture of the map lies below
it:

=================================  ============  ============
Excess over the surroundings       VDD           VSS
=================================  ============  ============
99.9th percentile, before          0.539 mV      0.559 mV
99.9th percentile, after           0.461 mV      0.474 mV
Margin                             0.750 mV      0.750 mV
=================================  ============  ============

Hot spots before
----------------

``make ir-hotspots`` listed nine on the map of record 10. Places are the
centre of the worst tile.

====  ==============  ===================  ===========  ========  ========  ==========
Rail  Place (um)      Region               Drop         Excess    Area      Cause
====  ==============  ===================  ===========  ========  ========  ==========
VDD   1910, 2550      column east side     5.23 mV      1.98 mV   800 um2   A
VDD   230, 2530       strip                2.45 mV      1.77 mV   400 um2   B
VDD   230, 2570       strip                2.15 mV      1.44 mV   800 um2   B
VDD   230, 2690       strip                1.63 mV      0.90 mV   400 um2   B
VDD   2950, 2810      egress corner        4.49 mV      0.89 mV   800 um2   C
VSS   1910, 2550      column east side     4.80 mV      1.66 mV   400 um2   A
VSS   1970, 2470      column east side     3.97 mV      0.82 mV   400 um2   C
VSS   1910, 4410      column east side     2.84 mV      0.82 mV   400 um2   C
VSS   2370, 2850      egress corner        4.36 mV      0.81 mV   400 um2   C
====  ==============  ===================  ===========  ========  ========  ==========

Each spot lies on a clock buffer, the strongest load among the top's cells
(1,322 tree cells take 16 mW of the top's 63 mW), and the extra drop lies in
the Metal1 rail, not in the grid above it. Along the VDD rail at y = 2543.7
um the drop is 3.22 mV at the via stack of the strap at 1901.5 um, 5.23 mV
at 1912.6 um and 3.21 mV at the next stack at 1926.7 um.

A. At the east mouth of the middle channel the feed buffer of the strip
   (``strip_feed``, buf_16), the tree's inverter that drives the 1.7 mm
   wire through the channel (``clkbuf_5_0_0_strip_feed``, inv_16, 0.079 mW,
   the largest load of the top's standard cells) and two ``core_clk`` buffers (buf_8) stood in one
   25 um span between strap pairs, 10 um from the nearest stack. The
   drivers of the nets that cross the column fill the rest of that pitch.

B. In the strip the rails end at 235.7 um, and the last VDD strap stood at
   213.1 um, so the rail ends were fed from one side over 20 um. The strip
   clock's buffers at the west mouth of the middle channel (``strip_clock``,
   ``clkbuf_leaf_0_strip_feed``, ``clkbuf_5_0_0_pclk``) and
   ``clkbuf_leaf_253_strip_clock`` sit on those ends. VSS has a strap at
   233.3 um and no hot spot there.

C. Single ``core_clk`` tree buffers of 0.015 to 0.040 mW midway between two
   strap pairs, or three buf_8 within 7 um (1910, 4410): beside the read
   registers of FIFO slice 2 (``clkbuf_23_24__f_core_clk``), west of that
   slice (``clkbuf_22_6_0_core_clk``), and along the column's east side
   (``clkbuf_24_3_0_core_clk``, buf_16).

Changes
-------

Step 1, clock buffers over strap pairs (commit 9bab3ef). After the tree is
built, each of its cells is moved to the nearest place where it straddles a
VSS and VDD pair of TopMetal1 straps, and the tree is then legalized. 1,324
cells moved 6.3 um on average. This cleared the spots of kind C and the
egress corner, but at the channel mouths the crossing drivers kept the
feed buffers off the pair, and the strip's rail ends were unchanged.
Padding or a blockage around the buffers was not tried, since a single
buf_8 midway between two pairs already stood 0.8 mV over its surroundings
(kind C), and the tree's buffer distance and cluster size move buffers only
by chance relative to the straps.

Step 2, straps (commit 8682f32). The floorplan copies the strip's last VDD
strap with its via stacks to 228.32 um, 2 um west of the last VSS strap
(4,045 shapes), and copies the band's first pair to the middle of its pitch,
at 1909.12 and 1914.12 um over the whole column height (8,096 shapes). With
step 1 (1,351 tree cells, 6.0 um on average), no hot spot is left. The rest of the band and the egress merge keep
their pitch.

Taps on the south edge were tried on the layout before, with two more taps
for each rail on the south ring at 3.0 to 3.6 mm. They lowered the tiles
under the notch (2400 to 3870 um, 2800 to 3340 um) by 0.17 mV on VDD (4.57
to 4.40 mV at most) and 0.20 mV on VSS, and the south part of the band by
1 mV, which holds no hot spot. They were not used.

Results
-------

==============================  ==============  ==============  ==============
Flat IR, 1.25 x power           Before          Step 1          Step 2
==============================  ==============  ==============  ==============
Worst drop, VDD                 0.436%          0.424%          0.363%
Worst drop, VSS                 0.400%          0.382%          0.351%
Top at partition straps, VDD    0.269%          0.267%          0.265%
Top at partition straps, VSS    0.244%          0.242%          0.241%
Inside a partition, VDD / VSS   0.137 / 0.111%  0.137 / 0.111%  0.137 / 0.111%
Hot spots, VDD / VSS            5 / 4           3 / 1           0 / 0
==============================  ==============  ==============  ==============

After step 2 the worst drop of both rails lies in the egress corner under
the notch, at the clock gate of FIFO slice 0 (VDD, 2803, 3156 um) and at
``clkbuf_leaf_5_core_clk`` beside it (VSS), 0.60 and 0.63 mV over their
surroundings, under the margin. The maps before and after, on one scale of 0 to 5.25 mV, are
``doc/images/ir_vdd_before.png``, ``ir_vdd_after.png``, ``ir_vss_before.png``
and ``ir_vss_after.png`` (``make ir-maps-step``).

====================================  ==============  ==============  ==============
Flow report, top                      Before          Step 1          Step 2
====================================  ==============  ==============  ==============
After the tree, setup / hold          +1.283 / +0.100 +1.245 / +0.101 +1.344 / +0.100
Global route overflow                 67              68              77
Global route, setup / hold            +1.119 / +0.157 +0.634 / +0.098 +1.055 / +0.078
Detailed route violations             0               0               0
Final, setup / hold                   +1.182 / +0.254 +0.624 / +0.254 +1.014 / +0.258
Standard cell area (um2)              898,692         896,664         896,270
====================================  ==============  ==============  ==============

Slack is in ns. The global-route overflow lies, before and after, at the
mouths of the middle channel, and the detailed router clears it. Setup after
global route fell to +0.634 ns in step 1 and came back to +1.055 ns in step
2. Both are met, and the path of step 1 was not traced.

The flat IR run reads the final database, so each step was judged on a
whole run of the top's flow, which takes under 3 minutes on 8 threads. The
layout of step 2 passed these sign-off checks (``--only``, its own
output folder):

::

    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  electrical   28 of 28 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        69 of 69 items passed
    PASS  corners      15 of 15 items passed
    PASS  clocks       33 of 33 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    ERROR lvs          11 of 12 items passed
          error inside/fec_channel: nothing shows that this macro is clean: give
          its SPICE as netlist, or give its gds and sign that off first
    figures: setup_slack_ns=1.2347 hold_slack_ns=0.11804 power_mw=62.915

Record 10 read +1.042 ns of setup and +0.142 ns of hold on the layout
before. Sign-off's own IR check of the top, fed at the five taps of each
rail, read 0.11% on both rails (0.166% in record 10). The LVS of the top
passed every item of its own, and failed only the item that asks for a
passing sign-off run of the partition, which this branch's build folder
does not hold. The partition did not change, and record 10 holds its run. Flat timing (``make flat-timing``) passed in every mode at both
corners before and after, with the same worst paths, inside a partition:
setup +0.992 ns in func and mbist at the slow corner, hold +0.074 ns in
func and mbist at the fast corner. The geometry check passed (three plain
channels of 30.00 um with no cell, five taps of each rail on the west edge,
no TM2.bR spacing under 5 um, no TopMetal2 within 5 um of the notch), and
so did the floorplan check.

Newer power tables
------------------

A later sign-off run of the main line wrote a new top table (63.53 mW, every
name matching the layout after step 2), and the partition had a newer table
of 31.79 mW. Both are the sustained virus window's (record 12). With
both, at 1.25 times, the flat run still passed, but the margin was crossed
again in two places:

====================================  ==============  ==============
Newer tables, 1.25 x power            Before          Step 2
====================================  ==============  ==============
Worst drop, VDD                       0.412%          0.379%
Worst drop, VSS                       0.407%          0.374%
Hot spots, VDD / VSS                  4 / 3           0 / 2
====================================  ==============  ==============

Both are VSS spots in the strip. At (230, 2530) um ``clkbuf_5_0_0_pclk``
(inv_16) stands 0.96 mV over its surroundings, because the pair at the
strip's east end is too close to the rail end for a buffer of 9 um to be
centred on it, so the legalizer set it 7 um west. At (190, 2450) um
``clkbuf_20_12_0_strip_clock`` (inv_16) stands 0.76 mV over, legalized
between the framers' flops off its pair. They are left open. Choosing, for
each buffer, a pair whose span fits in the row, and checking the distance
after legalization, would be the next step.

Step 3, VSS straps around the strip's clock feed
-------------------------------------------------

The two spots that the sustained-window tables showed lie on sixteen-fold
inverters of the strip clock's first levels, midway between VSS straps
25.2 um apart, which the legalizer kept off a strap pair. VDD has the strap
at the rail ends there, VSS had none. The floorplan now copies each of the
strip's VSS straps half a pitch east, with its via stacks, between 200 um
south and 200 um north of the middle channel (seven straps, 2,282 shapes,
commit 53dc1a8). The rest of the strip keeps its pitch, since the framers'
routing there crosses the straps' via stacks.

``make top`` and ``make ir-hotspots`` on that layout, with the
sustained-window tables of the whole sign-off run on step 2:

====================================  ==============  ==============
Sustained-window tables, 1.25 x       Step 2          Step 3
====================================  ==============  ==============
Worst drop, VDD                       0.379%          0.367%
Worst drop, VSS                       0.374%          0.355%
Top at partition straps, VDD / VSS    0.272 / 0.248%  0.273 / 0.248%
Hot spots, VDD / VSS                  0 / 2           0 / 0
Flow final setup / hold (ns)          +1.014 / +0.258 +1.141 / +0.254
Standard cell area (um2)              896,270         892,817
====================================  ==============  ==============

The step 2 column is the flat run on the step 2 layout with the tables of
that layout's own whole sign-off run, in the main line's build. The step 3
column uses the same tables, since step 3 was not yet signed off: 92.8% of
the top's cells matched the table by name, and the flat run gave the other
3,442 the mean power of their kind (5.8 mW), scaling the level back to the
table's 63.53 mW. The worst spot of both rails is now in
the egress corner under the notch, beside the FIFO's write register. The
whole sign-off of this layout is the release run (record 15).

Not run
-------

Step 1 was judged by the flow's reports and the flat IR run alone. Sign-off,
flat timing and the geometry check were not run on it. The partition did
not change and was not run again.

The first DRC run of step 2 was stopped by the system (klayout exited with
-9 in the front-end deck, at 7.2 GB) while a whole sign-off of the main
line ran beside it. Its other two items passed. The second run, started
alone, was also stopped by the system when another whole sign-off of the
main line started beside it (front-end deck at 15.6 GB), and gave no
verdict. Its well deck finished with no marker. Its back-end deck, stopped
during its angle rules, had written 16,384 metal1_pin_Offgrid markers at a
1 nm offset, the first ones inside ``u_channel3`` (1823.601, 4865.04 um),
which this run did not change. So DRC of the layout after is not judged
here. The main line's whole sign-off run of the same layout (record 12's
table, second top row) passed its drc check, 3 of 3 items.
