Release 1.4: four faults at the ports mended, the top laid out again
====================================================================

Release 1.3 broke rules of Lanier-FEC interfaces at the ports in four places,
all in the top's RTL (Design review, Findings of release 1.4, H1 to H4). This
record mends them, lays the top out again with release 1.3's partition, and
signs both levels off again. All runs are in the working build on this
machine, from the commits named; none is a clean clone. The build folder
was empty at the start of the session, so ``make tapeout THREADS=8`` first
rebuilt releases 1.1 to 1.3 (20 min 45 s); every DEF matched
``runs/start.sha256`` and release 1.3's top stream came out as record 25's
(b5f7f924...), its partition stream too (347a9be0...).

The mends
---------

Commit 657a5f0, as ``eco/release14/rtl.patch`` on release 1.2's sources:

- The framer alone applies a channel's enable, at the mapper's packet
  boundary, and the top ties each partition's ``cfg_enable`` to 1. The
  partition's own ADU boundary lags the mapper's by the framer's two-entry
  buffer and by any ingress hold, so a disable between the two stranded the
  packet.
- The 638 registers that hold a word for another clock have no reset: the
  configuration bundle (578 bits) and counter select (4) on ``pclk``, the
  counter and BIST snapshot (55) on ``core_clk`` and the functional-pass
  choice on ``tck``. Each is loaded only when its transfer starts.
- An accepted BIST start drops done at once, and the status keeps the last
  run's pass and flags for 48 ``core_clk`` cycles more.

The bench gains three runs in one simulation (``test=disable,crossings,
bist_status``, ``eco/release14/tests.patch``). On release 1.3's RTL they
fail, for example::

    ERROR disable: channel 0, CTRL written 7 cycles before the first beat: ing0_tready held at 0 for 2000 cycles with the mapper at beat 2 of 151
    ERROR crossings: channel 0 took no packet in the last 3 us of presetn asserted 41.9 ns after the write
    ERROR bist_status: start through the TAP: STATUS went from 110 to 001 (pass, done, busy) within 379.0 ns, done and pass changed together

and on release 1.4's they pass, with the eleven earlier runs. The ``mbist``
run's check of ``STATUS`` right after an APB start no longer asks for pass
at 0, since pass now keeps its value for 48 cycles; it failed there
(``register 008 reads 00000014, expected 00000004``) before that change.

The bench's rules allow twelve runs and no reference inside the design, so
the three tests share one entry of ``design.json`` and check at the ports.
With one of the four mended RTL files of release 1.3 put back at a time,
each test fails where its own mend is missing: ``crossings`` with release
1.3's ``cfg_sync.sv`` (no packet taken while ``presetn`` is low) and with its
``jtag_tap.sv`` (a run asked with both passes ends after one), ``bist_status``
with its ``mbist_sequencer.sv``, and ``disable`` with its ``lanier_fec.sv``.
Two weaknesses stand. A core reset that clears the counter snapshot gives a
whole 0, which the rules allow, so the snapshot's reset shows only in
``tb/lanier_fec_tb_probes.sv``, checkers bound into the crossings that are
built in by hand and are not part of any listed run; the same holds for the
counter select. The ``bist_status`` run judges two ``STATUS`` reads less
than 400 ns apart, about 60 ns more than the widest pair at 8.51 ns, so it
assumes the specified period.

Why a new run of the top
------------------------

The synthesis renames a register that loses its reset (``$_DFFE_PP0P_``
becomes ``$_DFFE_PP_``), and the 40 that reset to 1 were held inverted, so
the ECO's patch generator stops on registers that are gone from the new
netlist, and a patch that kept the old flops would leave them in the scan
chains. ``make release14`` lays the top out again instead, from its
synthesis, with the frozen scripts, pins and floorplan, against release
1.3's partition (DEF 6be180aa..., stream 347a9be0...), in four steps:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Step
     - Script
     - Result
   * - ``run``
     - the full flow of release 1.1
     - 31,955 cells at synthesis (31,782 in 1.2), utilization 54.0%, setup
       +1.449 ns and hold +0.261 ns on the router's extraction, 0 routing
       and antenna violations
   * - ``spares``
     - ``flow/eco.tcl``, empty patch
     - 492 spare cells in 41 groups, 41 nets routed
   * - ``tapeout``
     - ``flow/tapeout.tcl``
     - 20 FIFO SRAM inputs buffered (19 new buffers, spare
       ``spare_g38_buf_0``), 498,946 fill cells swapped for decap cells
       (11,470 taken back), TopMetal2 straps laid again (19,860 TopVia2
       arrays), no input flagged in a fresh session
   * - slew repair
     - ``flow/slew_eco.tcl``
     - one pin over its slew limit buffered, 2 cells added

The tape-out stage first stopped on its own check: the analysis flagged 20
inputs and the script's rounded list held 19, with ``B_ADDR[1]`` of slice 3
at 0.35737 ns against the printed aim of 0.357 ns. Commit 54b3e74 takes in
inputs within half a picosecond over the aim where the list falls short.
Release 1.3's stage, whose list matched at once, was run again after the
change: its top DEF (af4789c7...) and filled stream (b5f7f924...) came out
unchanged.

The slew repair
---------------

A first sign-off run of slack and electrical on the tape-out stage's layout
(``--only slack,electrical,clocks``, out ``build/signoff/r14-slack``) found
one pin over its limit at every mode::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst remap59964/B_N 2.892 ns (at most 2.507)

The net runs 2.9 mm from a ``sg13g2_buf_8`` east of the partition column to
a framer gate in the west strip, 5.16 kOhm and 0.64 pF on the hand-off's
extraction; the layout stages had timed it on the router's extraction. A
stage on the routed database (``flow/slew_eco.tcl``) reads the hand-off's
extraction, lists the pins over their limit, buffers each along the line
from its driver, one buffer for each 1,400 um, legalizes with every other
cell locked and routes the touched nets again. With two ``sg13g2_buf_8``
the legalizer set them at the two edges of the column, the middle segment
still crossed it through a channel (2.8 mm routed, 414 um of it on Metal1),
and the flat run read 2.539 ns at the second buffer. With
``sg13g2_buf_16`` and the touched nets at twice the width and spacing the
stage reads::

    slew: 1 pins over their slew limit
    slew: remap59964/B_N 2.892 ns over 2.507 ns, 2882 um from crossing55134/X, 2 buffers
    slew: 2 cells added, 0 removed, 0 resized, 0 moved, fill aside
    6_final: 0 placement violations, 0 routing violations, 0 antenna violations

and sign-off's run of the same three checks on the new layout passed::

    PASS  electrical   28 of 28 items passed, 444 s
    PASS  slack        69 of 69 items passed, 446 s
    PASS  clocks       33 of 33 items passed, 1019 s
    figures: period_ns=8.51 setup_slack_ns=1.5151 hold_slack_ns=0.13948

The partition's sign-off
------------------------

The build folder held no sign-off report, and the top's ``levels`` check
reads the partition's, so the partition ran first, from 12:35 to 13:01, on
release 1.3's layouts with the release bars::

    signoff run signoff/fec_channel_tapeout.toml -j 4 --release

    PASS  lvs          10 of 10 items passed, 670 s
    PASS  corners      15 of 15 items passed, 1174 s
    PASS  power        3 of 3 items passed, 1263 s
    SIGNOFF PASS fec_channel_tapeout: 31 passed; not applicable: rebuilt, levels, faults

The top's figures and sign-off
------------------------------

The top's configuration is new (``signoff/lanier_fec_release14.toml``), and
a release run compares its figures with rows of ``runs/signoff.csv`` that
only a run of its own may write (the command refuses ``--release`` with
``--record``), so the eight checks that make the recorded figures ran with
``--record`` from 14:20, beside the whole run::

    signoff run signoff/lanier_fec_release14.toml --only bench,size,placement,routing,power,slack,constrained,exceptions --record -j 8 --out build/signoff/lanier_fec_release14_record

    PASS  bench        17 of 17 items passed, 892 s
    PASS  slack        69 of 69 items passed, 991 s
    PASS  power        5 of 5 items passed, 1777 s
    PASS  routing      6 of 6 items passed, 10965 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=192.66 period_ns=8.51 setup_slack_ns=1.5151 hold_slack_ns=0.13948 ...

It took 3 h 4 min, most of it the routing check on the flat top beside the
whole run.

The whole run with the release bars started at 14:40, beside the end of the
recording run and the project's checks::

    signoff run signoff/lanier_fec_release14.toml -j 6 --release

It ended at 18:22, after 13,322 s, with exit status 1; beside the recording
run and the checks the machine ran out of memory, and two swap files of
24 GB each, added during the run, kept it going::

    PASS  lvs          11 of 11 items passed, 4820 s
        note: black boxes, not checked inside: fec_channel (passed in build/signoff/fec_channel_tapeout/report.json)
    PASS  coverage     3 of 3 items passed, 5030 s
    PASS  bench        17 of 17 items passed, 5088 s
    PASS  gatesim      24 of 24 items passed, 6280 s
    FAIL  drc          3 of 9 items passed, 7468 s
        fail rule/AFil.g2: 6 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' ... [open: tool: ...]
        fail rule/M1Fil.h ... rule/M5Fil.h: 6 each ... [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 8446 s
    PASS  ir           2 of 2 items passed, 8510 s
    PASS  routing      6 of 6 items passed, 13288 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL lanier_fec_release14 (not signed off): 31 passed; failed: drc; not applicable: rebuilt, faults

The DRC fails only the six density windows of each rule that overlap the
notch, the two rows that ``signoff/pending`` keeps as the tool's. Every
global density passes over the L (Activ 39.71%, TopMetal2 51.52%). The
figures: setup +1.515 ns at slow and hold +0.139 ns at fast (record 25's
top: +0.980 ns and +0.162 ns), 192.66 mW, IR drop 0.243% (2.91 mV) against
the top's 1.1% at the virus power, coverage 99.2% of lines and 99.1% of
branches, 26 of 30 ``all`` mutants and 19 of 20 ``control`` caught, frozen
7 of 7 against the layout with the spares (21 cells added, 276 nets
routed again, none moved, removed or resized), crossings 10 of 10 with the
new reasons of the held words and the BIST status. ``record`` compared all
19 figures with the rows of the recording run and passed.

The project's own checks
------------------------

Run on release 1.4's layouts with ``THREADS=4``, one make call at a time as
``make release14-checks`` makes them (start checksums, LEF comparison
against release 1.3 and its failing run against release 1.1, flat timing,
partition and notch density with their failing runs, the coupling check's
failing run on release 1.2's top, boundary arcs, scan shift, four-state,
geometry, BIST through the TAP with its stuck-bit runs, fill against
timing), and the flat IR run and hot-spot listing with the power of the
recording run::

    lef compare: size, obstructions and 565 pins unchanged, 0 added, 538 with new antenna figures
    flat: ok, insertion 3.556 ns, limit 5.1                     (slow)
    flat: ok, skew 0.523 ns, limit 0.7                          (slow)
    flat: ok, setup slack 0.997 ns                              (slow, func)
    flat: ok, hold slack 0.061 ns                               (fast, func)
    partition density: PASS                                     (66.96 to 66.97%)
    notch density: PASS, 0 of 84 window layers outside their limits, 14 windows judged
    scan: PASS, 9 chains                                        (2,640 to 2,643 and 1,301 flops)
    xprop: PASS, 20 control outputs known from the end of reset on, through each reset alone
    geometry: PASS
    bist_tap: PASS                                              (clean, and three stuck-bit runs)
    flat ir: ok, VDD flat worst 0.573% (6.87 mV), limit 2.000%
    flat ir: ok, VSS flat worst 0.563% (6.76 mV), limit 2.000%
    ir hotspots: FAIL, 2 hot spots stand over the margin
    flat: FAIL, 1 pins over their slew or load limit            (fill as grounded metal, slow)
    spef compare: PASS at every level and corner                (ratio 1.0000 on every net)

Every failing run of a check failed as it must (``lef compare: FAIL, tdo_oe
is new``, ``partition density: FAIL`` at a minimum of 90%, ``notch density:
FAIL, 72 of 120 window layers`` judged whole, 30 inputs flagged on release
1.2's top). Two checks fail on the new layout and stand in
``signoff/pending`` without a colon:

- ``ir-hotspots-release14``: two ``VDD`` tiles of 20 um stand 0.79 and 0.76 mV
  over their surroundings against the margin of 0.75 mV, a ``core_clk`` leaf
  buffer in the egress corner at (3430, 3150) um, which also holds the
  rail's worst drop (0.573%), and a tile of the strip at (230, 2550) um
  (0.148%). Record 25's layout had none. The new run placed the egress
  corner's clock leaves anew; spreading them, as record 13 did, was not done.
- ``fill-timing-release14``: with the fill as grounded metal, the input of
  the second buffer of the slew stage reads 3.004 ns against 2.507 ns at
  slow (2.19 ns without the fill, by a timing session on the hand-off's
  SPEF). Its net runs 4.1 mm at twice the width and spacing, the wide wire
  drawing more of the grounded fill; the legalizer put the two buffers about
  2.1 mm apart on either side of the column, and the route found a channel
  between the partitions far from the straight line. Buffers at the two
  mouths of the nearest channel would cut it to about 1.7 mm. Setup (+0.976
  ns) and hold (+0.079 ns) with the fill bound pass. The partition's own
  fill bound was not run again (``flat-timing-partition`` follows the flat
  run in one make call); its layout is record 25's, where it read +0.976 ns
  and +0.079 ns.

Continuous integration
----------------------

``.ci/run`` in a clean clone of commit ca7d220, with an empty home folder
and at a lower priority beside both of the top's sign-off runs::

    PASS  bench        17 of 17 items passed, 744 s
    PASS  coverage     3 of 3 items passed, 1402 s
    PASS  mutants      2 of 2 items passed, 1467 s
    ci: passed in 1647 s

Not run
-------

- ``make drc-extra`` on release 1.4's top: it needs the machine alone for
  five to six hours.
- A clean clone's ``make signoff SIGNOFF_FLAGS=--release``.
- The partition's extra-rules DRC on its released stream (347a9be0...).
