TopMetal2 straps at one offset, and the partition's own TopMetal2 fill
=====================================================================

Records 21 to 24 kept the partition's global TopMetal2 density minimum
(``drc:rule/TM2.c``) open as a 'tool:' row: the partition alone had no
TopMetal2, since that layer over it carried the top's supply straps. Under
the release bars the row failed the partition's sign-off, and through the
top's ``levels`` check, its LVS of the partition and its DRC inside the
partition, it failed the top's too. The cause was the project's own. The
top's straps, 19.5 um wide every 30 um from the core's edge, fell at a
different offset over each of the four partitions, which stand 1,254.72 um
apart (5.28 um short of a whole number of pitches), so no fill in the
partition's one cell could keep clear of them in all four placements. This
record lays the straps again at one offset over every partition, fills the
partition between them, and signs the partition off. All runs are in the
working build on this machine, from the commits named; none is a clean
clone.

The change
----------

Commit 227cd26. The top's tape-out stage (``flow/tapeout.tcl``) sources
``flow/top_straps.tcl`` after the decap swap. It removes every TopMetal2
strap, finger and spine of the supply and every TopVia2 below them (301
shapes, 17,337 vias), keeps the TopMetal2 ring, the tap pins, every cell and
every signal wire, and lays the straps again from the pattern
``TOP_STRAPS = TopMetal2:10.0:26.14:11.14``: 10 um straps every 26.14 um,
VDD and VSS in turn, the first VDD strap 11.14 um above the southern
partition's origin. The partitions stand 48 steps apart, which the script
checks, so the pattern falls at the same place over each. Each supply tap
gets its feed again, a spine under its pin and fingers of its rail in the
15 slots (14 at one VSS tap) within 200 um of it, running 250 um into the
column. A TopVia2 array fills each overlap of a new TopMetal2 shape, or the
ring, with a TopMetal1 strap, ring or partition pin of its rail: 19,860
arrays, 290,125 cuts. The router's check reads no violation after the
stage::

    straps: 191 slots from 57.22 to 5023.82 um, 350 shapes
    straps: 19860 TopVia2 arrays, 290125 cuts
    6_final: 0 placement violations, 0 routing violations, 0 antenna violations

The partition's fill (``flow/fill.py``, ``-rd parent_straps``) takes the
same setting and keeps 3.05 um from each strap, which leaves bands of
exactly 10 um; the kit's TopMetal pattern (5 by 10 um on a fixed raster)
placed none there, and own 10 um squares, the kit's widest TopMetal2 fill,
go into each band with their raster started at its corner: 5,750 squares,
28.6% of the partition. Before the raster was started per band, tiles of
100 um cut a square from each and the same step reached 23.8%, under the
kit's minimum. The straps cover 38.4% of each partition, so TopMetal2 over
each placed partition reads 66.96 to 66.97% at the top (``make
partition-density``), against 66.5 to 67.3% before.

No cell, net or signal wire of either level changed: the partition's DEF
equals record 22's (6be180aa...), its filled stream is new (eb471cb7...,
then 347a9be0... without stray cells, below), and the top's DEF
(af4789c7...) and filled stream (b5f7f924...) are new. The tape-out stages
of both levels ran more than once in the session (below) and gave the same
DEF and the same filled top stream each time.

Flat IR on the new straps
-------------------------

Before the build, the flat IR run (``make flat-ir``) measured the new top on
a scratch database made by the same script, with the power tables of the
last sign-off runs (the top's of record 24, the partition's of record 23).
At 1.25 times the virus power the worst drop was 0.541% on VDD and 0.546%
on VSS, against the flat limit of 2% and the top's 1.375%, and 0.141% inside
the worst partition against its 0.625%. Record 23 read 0.368% and 0.358%
with the old straps: the top now carries the column's current on about half
the TopMetal2.

The partition's sign-off
------------------------

From 01:40 to 02:01, on the new stream, with the release bars::

    signoff run signoff/fec_channel_tapeout.toml -j 6 --release

    PASS  drc          3 of 3 items passed, 873 s
    PASS  lvs          10 of 10 items passed, 1116 s
    PASS  mutants      2 of 2 items passed, 1255 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fec_channel_tapeout: 31 passed; not applicable: rebuilt, levels, faults

Its figures are those of records 22 and 23: setup +0.997 ns, hold +0.061 ns,
31.83 mW. Commit 78fa672 takes its 'tool:' row out of ``signoff/pending``,
and the top's three rows that only followed it (``levels:fec_channel``,
``lvs:inside/fec_channel``, ``drc:rule/metal1_pin_Offgrid``).

The release bars leave the kit's extra DRC rules out at this size. They
ran on the same stream (eb471cb7..., see below for the stream that replaced
it) in a run of their own without the bars::

    signoff run signoff/fec_channel_tapeout.toml --only drc -j 2 --out build/signoff/fec_channel_drc_extra

    PASS  drc          3 of 3 items passed, 3953 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

The run started at 02:29; its extra-rules part (``extra.log``, the kit's
maximal deck) ended with "Number of DRC errors for maximum rule set: 0", and
it took 66 minutes on 2 cores beside the top's sign-off. It was not run
again on the stream without the stray cells.

The top's figures
-----------------

A run with ``--record`` on the two checks whose figures the straps could
move wrote the top's rows in ``runs/signoff.csv`` from 01:58 to 02:09::

    signoff run signoff/lanier_fec_tapeout.toml --only power,slack --record -j 4 --out build/signoff/lanier_fec_record2

    PASS  slack        69 of 69 items passed, 517 s
    PASS  power        5 of 5 items passed, 610 s
    figures: power_mw=192.78 period_ns=8.51 setup_slack_ns=0.98005 hold_slack_ns=0.16243

against 192.813 mW, +0.974 ns and +0.161 ns in record 24.

The top's sign-off
------------------

Started again at 02:56 on the rebuilt files (below), alone but for the
partition's runs and ``make tapeout-checks`` beside it, with the release
bars::

    signoff run signoff/lanier_fec_tapeout.toml -j 8 --release

It ended at 05:48, after 10,327 s, with exit status 1::

    PASS  lvs          11 of 11 items passed, 4080 s
        note: black boxes, not checked inside: fec_channel (passed in build/signoff/fec_channel_tapeout/report.json)
    PASS  ir           2 of 2 items passed, 6941 s
    FAIL  drc          3 of 9 items passed, 7521 s
        fail rule/AFil.g2: 6 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' ... [open: tool: ...]
        fail rule/M1Fil.h ... rule/M5Fil.h: 6 each ... [open: tool: ...]
        note: black boxes, not checked inside: fec_channel (passed in build/signoff/fec_channel_tapeout/report.json)
    PASS  routing      6 of 6 items passed, 10250 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL lanier_fec_tapeout (not signed off): 31 passed; failed: drc; not applicable: rebuilt, faults

The DRC fails only the six density windows of each rule that overlap the
notch, the two rows that ``signoff/pending`` keeps as the tool's; the
off-grid Metal1 pins of the kit's SRAMs no longer show, since the
partition is now a signed-off black box, and LVS and ``levels`` pass for
the same reason. Every global density passes over the L, TopMetal2 at
51.52% (65.88% with the old straps). The figures: setup +0.980 ns at slow,
hold +0.162 ns at fast, 192.78 mW, IR drop 0.237% (2.84 mV) against the
top's 1.1% at the virus power (0.169% with the old straps), coverage 99.2% of
lines and 99.1% of branches, 26 of 30 ``all`` mutants and 18 of 20
``control`` caught, frozen 7 of 7 (29 cells added, none moved, removed or
resized). ``record`` compared all 19 figures with ``runs/signoff.csv`` and
passed.

The project's own checks
------------------------

``make tapeout-checks THREADS=4`` from 03:43 to about 04:45, beside the top's
sign-off, on the first partition stream: every check passed, but its fill
bound of the partition ran without fill (above), so its fill-against-timing
result does not stand and was run again. The rest stands::

    flat: ok, setup slack 0.979 ns                      (slow, func)
    flat: ok, hold slack 0.061 ns                       (fast, func)
    flat ir: ok, VDD flat worst 0.541% (6.49 mV), limit 2.000%
    flat ir: ok, VSS flat worst 0.545% (6.55 mV), limit 2.000%
    ir hotspots: PASS, no hot spot
    partition density: PASS                             (66.96 to 66.97%)
    notch density: PASS, 0 of 84 window layers outside their limits
    geometry: ok, 0 TM2.bR spacings under 5.0 um beside a line wider than 5.0 um over more than 50.0 um
    spef compare: PASS at every level and corner        (ratio 1.0000 on every net)

The start checksums, both LEF comparisons (unchanged against release 1.2),
the failing runs of the SPEF, coupling, partition-density, notch-density and
LEF checks, the boundary arcs, scan shift, four-state and BIST through the
TAP with its stuck-bit runs passed as in record 23. The flat IR drop rose
from 0.368% and 0.358% (record 23) with the narrower straps, the hot-spot
check still finds none, and the core clock's flat insertion and skew at slow
read 3.42 ns and 0.60 ns.

``make fill-timing`` was run again alone from 06:14 to 06:25 on the
rebuilt layouts, the partition's stream without its stray cells (347a9be0...)
and the same top stream (b5f7f924...); each level's extraction reported its
fill::

    parasitics: 325332 fill shapes taken in as grounded metal     (partition)
    parasitics: 2269597 fill shapes taken in as grounded metal    (top)
    flat: ok, setup slack 0.965 ns                      (both levels flat, slow, func)
    flat: ok, hold slack 0.079 ns                       (both levels flat, fast, func)
    flat: ok, setup slack 0.976 ns                      (partition alone, slow, func)
    flat: ok, hold slack 0.079 ns                       (partition alone, fast, func)

against +0.957 ns and +0.079 ns flat in record 23.

A make call with too few variables
----------------------------------

At 02:18 a ``make`` of the new picture target was called with ``STAGE`` and
``T`` alone. With the start folders unset it took the full flow's rules into
the tape-out folder, and with ``P`` at its default it extracted release
1.1's partition by the tape-out rule and wrote its views: release 1.1's
partition views, and the top's DEF and streams in ``build/tapeout``, were
overwritten by 02:22. The top's sign-off, started at 02:07, read those
files, so it was stopped; the partition's first run with the extra rules
was stopped too, by a wrong process number, and started again. The
overwritten files were removed, and ``make tapeout`` rebuilt release 1.1's
partition views by their own rule, release 1.1's top and release 1.2's top
from them, and release 1.3's top. ``make start-checksums`` then found
releases 1.1 and 1.2 equal to their records, and the top's DEF and filled
stream equalled those of the first build; release 1.3's partition was not
touched. The runs that ended before 02:18 read the first build, and the
later ones the rebuilt files, which match it byte for byte.

Stray cells in the partition's stream
-------------------------------------

The first ``make tapeout-checks`` on these layouts (from 03:43, beside the
top's sign-off, ``THREADS=4``) showed two faults of the project's own.
The fill-against-timing step's shape reader stopped on the partition's new
stream, which held three top cells besides ``fec_channel``: the TopMetal2
shape cells of 5 by 10, 10 by 5 and 5 um, which no band had taken, each
holding its one square outside the design's hierarchy. The merged top
(one top cell) and the partition's sign-off, which names its top cell,
read past them. And the step did not stop: its extraction started a new
shell statement, so it ran on without the fill, and the flat timing of the
partition's fill bound had no fill in it. Commit e6772e1 deletes the shape
cells that a fill step does not place and stops the step on a stream with a
second top cell, which was seen to fail on the old steps; commit 8ab55c5
ends the fill bound when the reader fails and asks the extraction's log for
the fill shapes it took in, seen to fail on the stream with the stray cells.
The partition's stream is now 347a9be0..., with the same fill shapes.

The top's sign-off had started on the old partition stream (eb471cb7...).
From 04:09 to 04:13 the new stream stood in the build while the top's run
went on; its ``macros`` check ran then, and it reads the partition's
abstract and the top's database, not the stream. The old stream, rebuilt
byte for byte by the old fill step, was then put back until the top's run
ended.

The partition's sign-off on the new stream ran from 04:13 to 04:56, beside
the top's, from a copy of its configuration that names the new stream
(``build/signoff/partition-fixed-config``, made by ``sed`` on the ``gds``
line alone), so that the top's run kept reading the report of the old one::

    signoff run build/signoff/partition-fixed-config/fec_channel_tapeout.toml -j 3 --release --out build/signoff/fec_channel_fixed

    PASS  drc          3 of 3 items passed, 2452 s
    PASS  lvs          10 of 10 items passed, 1139 s
    PASS  mutants      2 of 2 items passed, 2601 s
    SIGNOFF PASS fec_channel_tapeout: 31 passed; not applicable: rebuilt, levels, faults

with the same figures as the first run.

Once the top's run had ended, the partition's stream without stray cells
was rebuilt by ``make tapeout`` (347a9be0..., byte for byte the one above),
and the top's filled stream built from it came out byte for byte the one
that the top's sign-off judged (b5f7f924...). The partition's sign-off with
the release bars then ran again alone in its own folder, from 06:25 to
06:44, so that the working build's report names the released stream::

    signoff run signoff/fec_channel_tapeout.toml -j 8 --release

    PASS  drc          3 of 3 items passed, 1149 s
    SIGNOFF PASS fec_channel_tapeout: 31 passed; not applicable: rebuilt, levels, faults

The top's sign-off was not run again on it.
