Release run 1.3, second
=======================

Record 22 left the top's density windows over the notch open as the sign-off
tool's. Reading the kit's density deck showed the cause on the project's side
first: the deck takes the prBoundary (189/0) as the chip's area and, without
one, the layout's extent, and the top's stream carried none, so the deck
measured the top over the bounding box of its L. Commit 78f3c62 writes the L
into the top's stream as its prBoundary; the partition's stream, whose
outline is its box, is unchanged byte for byte. This record is the release
run that followed, which again ended without sign-off.

Density over the L
------------------

The kit's density deck (``density.drc``, from the kit's installation) was run
on the top's new stream in the working build before the release run, on 8
threads in 39 min 26 s. It read the chip's area from the prBoundary::

    Using prBoundary (189/0) for chip area: 17681139.3024 um^2.

Every global density passes over the L, Activ now at 39.73% (35.32% over
the box in record 22). The windows that lie wholly in the notch are no longer
judged, but the deck counts the part of a window outside the prBoundary as
empty, and the six windows of each rule that overlap the notch still fail
``AFil.g2`` and ``M1Fil.h`` to ``M5Fil.h`` (six each, against twelve
before). The deck's own report of each such window gives its coverage over
the part inside the chip at 40.6 to 62.4%. With the notch empty, five of
those windows could reach 25% only with 95% or more of their part inside the
L covered, and two of them not at all.

So the two rows were put back in ``signoff/pending`` as the tool's, with that
reason (commit a29d360, after 55dff67 had dropped them), and ``make
notch-density`` stands in for them: it takes the kit's window grid and rule
values and judges each layer of each window that overlaps the notch over the
window's part inside the L. On the release layout it judged 14 windows (six
lie wholly in the notch and are not judged) and passed all 84 window layers,
Activ at 39.95 to 41.01% and the metals at 31.51% (Metal2, window at 2,000 to
2,800 um, 2,800 to 3,600 um) to 62.42%. ``make notch-density-fails`` judges
the same windows over their whole area, as the deck does, and fails as it
must (72 of 120 window layers).

Run of 55dff67
--------------

A clean clone of commit 55dff67, with the shared documents beside it and
``build`` linked to an empty folder, ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_CORES=8

from 13:49 and ended with exit status 2 after 5,280 s. ``make`` rebuilt
releases 1.1 and 1.2 and built release 1.3 with its hand-off in 1,299 s, and
``make start-checksums`` found every start DEF equal to its record. Release
1.3's DEFs equal those of record 22 (partition 6be180aa..., top
509b0fd4...), the partition's filled stream too (c362f375...); the top's
stream, now with its prBoundary, is 36492dd7..., and the hand-off manifest
names both.

The partition's sign-off ended as in record 22, failing the release bars on
its one open row::

    FAIL  drc          3 of 4 items passed, 784 s
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: tool: ...]
    SIGNOFF FAIL fec_channel_tapeout (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

Its figures are those of record 22: setup +0.997 ns at slow, hold +0.061 ns
at fast, 31.83 mW over the sustained virus window, IR drop 0.034%, no cell
of release 1.2 added, moved, removed or resized.

The top's sign-off passed 24 checks, the last ``sdc`` at 1,570 s (frozen 7 of
7, slack 69 of 69, electrical 28 of 28, clocks 33 of 33, power 5 of 5,
macros 11 of 11, antenna, parasitics, equivalence and gate simulation among
them), and was then killed by the kernel's out-of-memory handler at 14:57,
during its DRC, LVS, IR, routing and mutants. The cause was the project's
own: ``make drc-extra`` had been started beside it in the working build at
14:36, and the two runs together filled the 47 GB of memory and most of 48 GB
of swap. The DRC processes of the killed run carried on to their end (the
density deck after 5,208 s, the main rules after 6,028 s) with nobody to
judge them; their density log read the same global figures as above.

``make tapeout-checks`` then ran on the release layouts, and every check
passed: start checksums, both LEF comparisons (unchanged against release
1.2), the SPEF comparison at every corner and level (ratio 1.0000 on every
net) and its failing run on a doubled capacitance, the coupling check's
failing run on release 1.2's top (30 inputs flagged), TopMetal2 over each
placed partition (66.91 to 67.30%) and its failing run, the LEF comparison
against release 1.1 (``tdo_oe`` is new), the partition's boundary arcs
against release 1.2, scan shift at both levels, four-state, the top's
geometry, flat timing at every corner and mode, flat IR, the hot-spot check,
BIST through the TAP with its stuck-bit runs, and fill against timing. The
notch-density check was not yet part of 55dff67; it ran in the same clone
after the pull to a29d360, on the same layout, and passed as above.

.. code-block:: text

    flat: ok, setup slack 0.973 ns                      (slow, func)
    flat: ok, hold slack 0.061 ns                       (fast, inside a partition)
    flat ir: ok, VDD flat worst 0.368% (4.42 mV), limit 2.000%
    flat ir: ok, VSS flat worst 0.358% (4.29 mV), limit 2.000%
    ir hotspots: PASS, no hot spot
    flat: ok, setup slack 0.957 ns                      (fill as grounded metal, slow)
    flat: ok, hold slack 0.079 ns                       (fill as grounded metal, fast)

The partition's timing views were each written in a session with one corner
loaded, as the flow has done since release 1.0: the fast view's least
clock-to-output is 0.767 ns against the slow view's 1.813 ns (``make
boundary-arcs``), so the fast view does not carry the slow delays.

The top's sign-off, again
-------------------------

The clone was pulled to commit a29d360, which adds the notch-density check
and puts the two rows back in ``signoff/pending`` but changes nothing that
the layouts are built from, and the top's sign-off was started again from
16:48, alone on the machine::

    signoff run signoff/lanier_fec_tapeout.toml -j 8 --release

It ended after 10,535 s with exit status 1::

    PASS  routing      6 of 6 items passed, 10442 s
    FAIL  levels       0 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL lanier_fec_tapeout (not signed off): 28 passed; failed: drc, lvs, levels, record; not applicable: rebuilt, faults

Its figures: setup +0.974 ns at slow and hold +0.161 ns at fast (as in
record 22), 192.81 mW over the sustained virus window, IR drop 0.169%
(2.03 mV), coverage 99.2% of lines and 99.1% of branches, 86.7% of the
``all`` mutants and 85.0% of the ``control`` ones caught, and the frozen
figures of the ECO: 29 cells added, none moved, removed or resized.

Its DRC failed the six notch windows of each density rule (open, as above)
and one rule of the main deck::

    fail rule/metal1_pin_Offgrid: 16384 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (1823.60, 4865.04) in lanier_fec ...

Every one of those markers lies inside one of the 16 bank SRAMs under the
partitions: each SRAM's layout, the kit's, draws 256 Metal1 pin shapes (in
its ``RM_IHPSG13_1P_BLDRV`` cells) 1 nm off the 5 nm grid, and 16 x 256
shapes x 4 corners give the 16,384 markers. The partition's own DRC leaves
the kit's SRAMs as black boxes. At the top, sign-off looks inside the
partition because it accepts a macro's layout as clean only from a
signed-off run of it, and the partition's runs end on its TopMetal2 row; the
same holds for its LVS, which stopped with an error after 3,580 s::

    ERROR lvs          11 of 12 items passed, 3580 s
        error inside/fec_channel: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

and for its ``levels`` check. ``signoff/pending`` lists the three as 'tool:'
rows that follow the partition's. The ``record`` check failed because
``runs/signoff.csv`` has no row of ``lanier_fec_tapeout``; only a whole run
with ``--record`` and without the release bars can write it, and none was
run. The main deck passed every other rule on the filled top, and routing,
IR and mutants passed.

Not run
-------

The top's DRC with the kit's extra rules (``make drc-extra``) did not run to
its end. It was started beside the release run twice in the working build,
on the same layout: the first run was stopped at 15:07 when swap reached 39
GB, after it had cost the release run its top sign-off (above); the second
was stopped by a memory guard at 15:33, ten minutes in. Its
parts held up to 8.5 GB each on 4 cores beside a top sign-off of 22 to
25 GB. Alone on the machine it takes hours at this size, which did not fit
in the session after the top's sign-off.
