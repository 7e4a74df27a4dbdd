Release 1.4: the slew stage at the channel mouths, the IR hot spots cleared
===========================================================================

Record 26 left two of the project's own checks failing on release 1.4's
top: one pin over its slew limit with the fill extracted as grounded metal
(``fill-timing-release14``), and two ``VDD`` hot spots on the flat IR map
(``ir-hotspots-release14``). This record changes the top's last stage,
``flow/slew_eco.tcl``, so that it clears both, and signs the new top off
again. The partition is release 1.3's, unchanged (DEF 6be180aa..., stream
347a9be0...), and its sign-off of record 26 (SIGNOFF PASS with the release
bars) stands. All runs are in the working build on this machine, from
commit 53f5d03 unless named; none is a clean clone but the continuous
integration run.

The stage
---------

Commit 53f5d03 changes two things in the stage, which starts from the
tape-out stage's routed top as before.

A net that crosses the partition column gets a buffer at each mouth of the
channel between two partitions that makes the shortest path, and more along
the wires outside the channel where one is longer than 1,400 um. Before, the
buffers stood on the straight line from the driver, over a partition, and
the legalizer set them on either side of the column, where the wire between
them took any channel: 4.1 mm at twice the width and spacing. The first try
of the new stage kept that wide rule, and its log read::

    slew: net slew_eco_1_net70024 routed 5125 um, its pins 1696 um apart

since the channels, planned for about 140 tracks of crossing nets each, have
no two free tracks side by side. The stage now routes at the default rule::

    slew: partition column 245.76 to 1885.44 um, channels at 1285.80, 2540.52, 3795.24 um
    slew: remap59964/B_N 2.892 ns over 2.507 ns, from crossing55134/X, 2 buffers on a path of 2882 um
    slew: slew_eco_070326 placed at 223.7 2574.2 um, 43.7 um from its plan
    slew: slew_eco_170327 placed at 1921.4 2570.4 um, 53.9 um from its plan
    slew: net net43021 routed 233 um, its pins 211 um apart
    slew: net slew_eco_0_net70023 routed 1029 um, its pins 1000 um apart
    slew: net slew_eco_1_net70024 routed 1956 um, its pins 1696 um apart
    6_final: 0 placement violations, 0 routing violations, 0 antenna violations

The same stage sets the clock buffers of record 26's two hot spots over
their nearest TopMetal1 strap pair, in their rows: ``clkbuf_leaf_268_core_clk``
(``sg13g2_buf_16``, 31 uW in the recording run's power table) 7.68 um east
in the egress corner, and ``clkbuf_5_0_0_pclk`` (``sg13g2_inv_8``, 34 uW,
the strongest load of the strip's tile) 10.08 um east at the west mouth of
the middle channel. The clock-tree stage had set both over a pair, and
later legalization and repair had pushed them off it, so that each drew its
current along 7 to 8 um of Metal1 rail. The two cells that they overlapped
there, a flop of FIFO slice 1's collar and the crossing buffer
``crossing55228``, gave way to the next free rows::

    slew: 2 cells give way: u_egress_fifo.g_slice\[1\].u_collar.command_addr\[6\]$_DFF_PP0_ crossing55228
    slew: 2 cells added, 0 removed, 0 resized, 0 moved besides the 4 set to move, fill aside

Fifteen nets were routed again. The stage took under a minute and the fill
9 min on 8 threads; the top's DEF is f0f585f1... and its filled stream
cdd1861a.... The top's frozen check lists the four moved cells under
``except``, with the reason; the check passes with "frozen.except allows 2
changes" (clock tree) and "4 changes" (placement).

The project's checks on the new top
-----------------------------------

``make release14-checks THREADS=8``, from 19:08 to 19:23, with the flat IR
run on the power of record 26's release run of the top, whose table has the
same cells, the two slew buffers included, under the same names::

    flat: ok, insertion 3.572 ns, limit 5.1                     (slow)
    flat: ok, skew 0.538 ns, limit 0.7                          (slow)
    flat: ok, setup slack 0.997 ns                              (slow, func)
    flat: ok, hold slack 0.061 ns                               (fast, func)
    flat ir: ok, VDD flat worst 0.569% (6.83 mV), limit 2.000%
    flat ir: ok, VSS flat worst 0.563% (6.76 mV), limit 2.000%
    ir hotspots: VDD 20903 top tiles of 20 um, worst 6.826 mV, excess over the surroundings at the 99.9th percentile 0.437 mV
    ir hotspots: PASS, no hot spot
    flat: ok, no pin over its slew or load limit                (fill as grounded metal, slow and fast)
    flat: ok, setup slack 0.976 ns / hold slack 0.079 ns        (fill as grounded metal, worst)

Once the power check of the run below had written its table (20:04), the
flat IR run and the hot-spot listing ran again on it, with the release
pictures (``make release14-pictures``)::

    flat ir: ok, VDD flat worst 0.569% (6.83 mV), limit 2.000% (0.456% and 1.600% at the virus power), at clkbuf_leaf_8_core_clk (3481.8770, 3156.7520)
    flat ir: ok, VSS flat worst 0.564% (6.76 mV), limit 2.000% (0.451% and 1.600% at the virus power), at clkbuf_leaf_124_core_clk (2714.1600, 3159.6900)
    flat ir: ok, VDD inside the worst partition 0.141% (1.70 mV), limit 0.625%
    ir hotspots: VDD 20903 top tiles of 20 um, worst 6.833 mV, excess over the surroundings at the 99.9th percentile 0.437 mV
    ir hotspots: VSS 20964 top tiles of 20 um, worst 6.762 mV, excess over the surroundings at the 99.9th percentile 0.446 mV
    ir hotspots: PASS, no hot spot

The worst tile of record 26, at ``clkbuf_leaf_268_core_clk``, is no longer
the rail's worst; ``VDD``'s worst drop now lies at ``clkbuf_leaf_8_core_clk``,
which drives it, 50 um east, within its surroundings. The IR maps in ``doc/images`` are
this run's.

Scan shift, four-state, geometry, the BIST through the TAP with its
stuck-bit runs, partition and notch density, the LEF comparison with
release 1.3 and every failing run passed or failed as before. The SPEF
comparison failed at the top in that call, since it compares with the
parasitics of the last sign-off run, which were record 26's layout's: 1,264
of 49,607 nets differ, the 15 routed again and the neighbours that the
router moved. Against the parasitics of the run below it reads ratio 1.0000
on every net (see `SPEF comparison`_). The new ``make coupling-check``
(commit 422997c) runs the coupling analysis on the final top in a session
of its own, since the slew stage routes nets again after the tape-out
stage's analysis; it flags no input of a block (``coupling check: no input
of a block is flagged``), and six nets ahead of set or reset pins as before,
the worst ``net56563`` at 0.77 of the supply.

A timing session in OpenSTA on the top's netlist, with the partition by its
slow view, reads the slews of the slew chain at slow:

============================  ==============  ===================
Pin                           Hand-off SPEF   Fill as grounded
============================  ==============  ===================
``slew_eco_170327/A``         0.089 ns        0.090 ns
``slew_eco_070326/A``         1.710 ns        1.735 ns
``remap59964/B_N``            0.140 ns        0.177 ns
============================  ==============  ===================

against the limit of 2.507 ns. The crossing of the channel sets the worst,
at the west mouth.

The ``core_clk`` figures that the integration notes give move with the two
clock buffers: insertion 3.572 ns (3.556), skew 0.538 ns (0.523) and mean
3.115 ns (3.114) at slow, 1.798, 0.415 and 1.413 ns (1.787, 0.405, 1.412)
at fast, from ``build/release14/checks/flat/lanier_fec/*_func.clock.rpt``.
The mean is the mean of the midway arrivals of the 21,191 clock pins. The
hand-off SDC's reference pin, the clock pin of FIFO slice 2's SRAM, sits
0.086 ns after the flat mean at slow (3.201 ns) and 0.018 ns after it at
fast (1.431 ns).

Timing views
------------

The partition's views were written one corner a session, as the flow has
done since release 1.1 (``flow/views.tcl``, one make call a corner, each
reading its own corner's Liberty and SPEF). Release 1.3's views, which the
top reads, give ``out_tvalid`` a clock-to-output of 2.431 ns at slow, 1.488
ns at typical and 0.970 ns at fast (first entry of each ``cell_rise``
table), so the fast view does not carry the slow times.

The top's sign-off
------------------

``signoff run signoff/lanier_fec_release14.toml -j 8 --release`` from
19:17, beside the checks above, the continuous integration run and the
partition's extra-rules DRC below. A first run of slack and electrical alone
(``--only slack,electrical``, out ``build/signoff/r14-slack``) had passed
at 19:08::

    PASS  electrical   28 of 28 items passed, 287 s
    PASS  slack        69 of 69 items passed, 288 s
    figures: period_ns=8.51 setup_slack_ns=1.5243 hold_slack_ns=0.12862

The whole run ended at 22:27, after 11,353 s, with exit status 1::

    PASS  frozen       8 of 8 items passed, 378 s
        note: clock_tree: frozen.except allows 2 changes
        note: placement: frozen.except allows 4 changes
    PASS  bench        17 of 17 items passed, 1959 s
    PASS  lvs          11 of 11 items passed, 2556 s
        note: black boxes, not checked inside: fec_channel (passed in build/signoff/fec_channel_tapeout/report.json)
    PASS  crossings    10 of 10 items passed, 2556 s
    PASS  coverage     3 of 3 items passed, 2556 s
    PASS  gatesim      24 of 24 items passed, 2677 s
    PASS  electrical   28 of 28 items passed, 2769 s
    PASS  slack        69 of 69 items passed, 2773 s
    PASS  power        5 of 5 items passed, 2824 s
    PASS  clocks       33 of 33 items passed, 3383 s
    PASS  mutants      2 of 2 items passed, 3405 s
    FAIL  drc          3 of 9 items passed, 4671 s
        fail rule/AFil.g2: 6 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' ... [open: tool: ...]
        fail rule/M1Fil.h ... rule/M5Fil.h: 6 each ... [open: tool: ...]
    PASS  ir           2 of 2 items passed, 4955 s
    PASS  routing      6 of 6 items passed, 11353 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        5 of 6 items passed, 0 s
        fail cells_moved: 4 (at most 0)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL lanier_fec_release14 (not signed off): 30 passed; failed: drc, goals; not applicable: rebuilt, faults

The DRC was tried again on the new stream, as for every 'tool:' row, and
fails as before on the six density windows of each rule that overlap the
notch and on nothing else; every global density passes over the L (Activ
39.71%, TopMetal2 51.52%). The configuration's goal on moved cells still
asked for none, while its frozen table already listed the four that the
slew stage moves, so ``goals`` failed on them. Commit 0740814 sets that
goal to the four cells, with the reason; see `The goal on moved cells`_.
Every other check passed. The figures: setup +1.524 ns at slow and hold
+0.129 ns at fast (record 26: +1.515 and +0.139 ns), 192.67 mW, IR drop
0.242% (2.91 mV) against the top's 1.1% at the virus power, coverage 99.2%
of lines and 99.1% of branches, 26 of 30 ``all`` mutants and 19 of 20
``control`` caught, frozen 8 of 8 against the layout with the spares (21
cells added, 139 nets routed again, 4 moved as listed, none removed or
resized). ``record`` compared all 19 figures with the rows of record 26's
recording run and passed, so the rows stand.

The goal on moved cells
-----------------------

After commit 0740814 the checks that make the goals' figures ran again in a
run of their own, from 22:37 to 22:45::

    signoff run signoff/lanier_fec_release14.toml --only bench,size,frozen,placement,goals -j 8 --out build/signoff/r14-goals

    PASS  size         2 of 2 items passed, 7 s
    PASS  placement    3 of 3 items passed, 88 s
    PASS  frozen       8 of 8 items passed, 175 s
    PASS  bench        17 of 17 items passed, 518 s
    PASS  goals        6 of 6 items passed, 0 s

with ``cells_moved: 4 (at most 4)``. A first try of the same run without
placement had ended with an error on the goal of die area, which only the
placement check measures. The whole run was not repeated on the new goal;
its verdict stands as above, and would stand on the notch rows alone.

SPEF comparison
---------------

Once the run had written its parasitics, ``make spef-compare`` compared the
hand-off's extraction of both levels with them at every corner::

    spef compare: lanier_fec_slow capacitance flow/sign-off over 49607 nets: median 1.0000, p95 1.0000, least 1.0000, most 1.0000, 0 outside +-0.002
    spef compare: lanier_fec_slow elmore flow/sign-off over 19304 nets: median 1.0000, p95 1.0000, least 1.0000, most 1.0000, 0 outside +-0.002
    spef compare: lanier_fec_slow: PASS

and the same at typical and fast, and for the partition; its failing run
(one net's capacitance doubled) failed with ratio 2.0000.

The partition's extra rules
---------------------------

The release bars leave the kit's extra DRC rules out at the partition's
size. They ran on its released stream (347a9be0...) in a run of their own,
from 19:26 to 20:01 on 2 cores beside the top's sign-off::

    signoff run signoff/fec_channel_tapeout.toml --only drc -j 2 --out build/signoff/fec_channel_drc_extra

    PASS  drc          3 of 3 items passed, 2080 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

The kit's maximal deck (``drc/extra.log``) ended with "Number of DRC errors
for maximum rule set: 0" after 1,943 s.

Continuous integration
----------------------

``.ci/run`` in a clean clone of commit 53f5d03, with ``HOME`` set to a
folder that does not exist (the script makes its own), beside the top's
sign-off::

    PASS  bench        17 of 17 items passed, 545 s
    PASS  coverage     3 of 3 items passed, 549 s
    PASS  mutants      2 of 2 items passed, 1144 s
    ci: passed in 1311 s

Commit 422997c, after it, changes only the Makefile's check targets, which
``make ci`` does not call, and commit 0740814 a goal and two rows of
``signoff/pending``. ``.ci/run`` ran again in a clean clone of commit
2a102b1, the record's first commit, with nothing else on the machine, and
passed in 1,427 s.

Not run
-------

- ``make drc-extra`` on release 1.4's top: it needs the machine alone for
  five to six hours.
- The top's whole run with the release bars on the mended goal.
- A clean clone's ``make signoff SIGNOFF_FLAGS=--release``. The slew stage
  was run twice from the same start into two folders, and both DEFs came
  out equal (f0f585f1...).
