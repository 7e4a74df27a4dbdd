Release run 1.3
===============

The release run of commit d7c00cf ended without sign-off: the partition
failed the release bars on the one rule that ``signoff/pending`` lists, the
top's sign-off was stopped by the machine's memory limit, and its density
log showed the top's Activ under the kit's minimum. The top was then given
decap cells as the partition has (commit 27b11ea), rebuilt in the same clone,
and its sign-off started again; that run was stopped at the close of the
session before its verdict. Release 1.3 is therefore not signed off.

Run of d7c00cf
--------------

A clean clone of commit d7c00cf, with the shared documents beside it and
``build`` linked to an empty folder, ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_CORES=8

It ended with exit status 2 after 3,447 s. ``make`` rebuilt releases 1.1
and 1.2 and built release 1.3 with its hand-off in 11 min 56 s, and
``make start-checksums`` found every start DEF equal to its record:

.. code-block:: text

    build/fec_channel/6_final.def: OK
    build/lanier_fec/6_final.def: OK
    build/eco/fec_channel/6_final.def: OK
    build/eco/lanier_fec/6_final.def: OK

Release 1.3's DEFs equal those of the working build of record 21
(partition 6be180aa..., top 6ba3725a...), and its filled streams are byte
for byte those of an earlier clean clone of commit 8112f22 (partition
c362f375..., top 36b8dc33...), since the fill writes no dates.

The partition's sign-off::

    FAIL  drc          3 of 4 items passed, 580 s
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL fec_channel_tapeout (not signed off): 30 passed; failed: drc

Every other check passed, LVS and the kit's main DRC and density rules on
the filled stream included. Under the release bars an open row fails.

The top's sign-off passed 26 checks (slack, electrical, clocks, frozen,
equivalence, gate simulation, power and IR among them) and was then killed
by the kernel's out-of-memory handler during DRC and LVS: its process held
19 GB, the two tiles of its DRC 28 GB, and a layout run that was started
beside it took the rest. Its density log had already read the top's Activ
at 31.05% against the kit's 35% minimum (``AFil.g``), over a chip area of
19.89 mm2 that counts the empty notch:

.. code-block:: text

    Activ      Density % = 31.05%  [Min = 35.00%,  Max = 55.00%]
    Metal1     Density % = 37.13%  [Min = 35.00%,  Max = 60.00%]
    TopMetal2  Density % = 58.56%  [Min = 25.00%,  Max = 70.00%]

The project's checks all ran and passed but one: ``make
coupling-check-fails`` saw the check fail on release 1.2's top as it must,
but looked for its message at the start of a line, where the tool's error
line does not put it (fixed in commit 2002b4f; the same pattern in ``make
partition-density-fails`` was mended in 67e291f). The SPEF comparison found
every net of both levels at a ratio of 1.0000 at every corner, the flat
timing passed at every corner and mode, as did flat IR, the hot-spot check,
scan shift, four-state, geometry, BIST through the TAP and fill against
timing.

Top with decap cells
--------------------

Commit 27b11ea swaps the top's fill cells of four and eight sites for decap
cells, as the partition's stage does. In the same clone, pulled to commit
67e291f (27b11ea and two fixes of the project's own checks), ``make
tapeout THREADS=8`` rebuilt what that changes in 879 s. The partition's
stage wrote the same DEF and stream as before (6be180aa..., c362f375...),
so its release run above still judges it. The top's stage::

    tapeout: 499605 fill cells swapped for decap cells
    tapeout: 35743 routing violations after the swap, 9829 swaps taken back
    tapeout: 29 cells added, 0 removed, 0 resized, 0 moved, fill aside
    6_final: 0 placement violations, 0 routing violations, 0 antenna violations
    coupling check: no input of a block is flagged in .../build/tapeout/lanier_fec

The violations were Metal1 shorts and spacing between top-level wires that
cross fill cells and the decap cells' supply metal (29,918 shorts, 5,825
spacing). The top's DEF is now 509b0fd4...

``signoff run signoff/lanier_fec_tapeout.toml -j 8 --release`` then ran on
that layout alone on the machine, with a swap file of 16 GB added after its
memory reached the limit again. At the time of writing it had passed 24
checks and was still in DRC (its density deck at ``M1Fil.k``), LVS, IR,
routing and mutants::

    PASS  frozen       7 of 7 items passed, 455 s
    PASS  slack        69 of 69 items passed
    PASS  electrical   28 of 28 items passed
    PASS  clocks       33 of 33 items passed, 1234 s
    PASS  power        5 of 5 items passed, 1249 s
    PASS  macros       11 of 11 items passed, 1661 s

Its timing reports give setup +0.974 ns at slow and hold +0.161 ns at fast
in ``func`` and ``mbist`` (``shift``: +22.778 ns and +0.161 ns). Its density
deck then ended: every global density passes, Activ now at 35.32%, but 12
windows of 800 um each fail ``AFil.g2`` and ``M1Fil.h`` to ``M5Fil.h``, all
over the notch (for example x 2,800 to 3,600 um, y 4,000 to 4,800 um).
Sign-off's density input carries a prBoundary box over the die's bounding
box, so the deck counts the notch as chip area. ``signoff/pending`` lists
those rules as 'tool:' rows (commit 6e116fd). The run was stopped at the
close of the session in the main DRC and LVS, before a verdict. The
project's checks were not run again on this layout.

.. code-block:: text

    Activ      Density % = 35.32%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 25.08%  [Min = 15.00%]
    Metal1     Density % = 40.45%  [Min = 35.00%,  Max = 60.00%]

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``fec_channel`` (release run)
     - ``lanier_fec``
   * - Setup slack, slow corner
     - +0.997 ns
     - +0.974 ns (67e291f, timing reports)
   * - Hold slack, fast corner
     - +0.061 ns
     - +0.161 ns (67e291f, timing reports)
   * - Power over the sustained virus window
     - 31.83 mW
     - not reported
   * - Static IR drop, sign-off
     - 0.034%
     - not reported
   * - Flat setup / hold over both levels, worst corner and mode
     -
     - +0.973 / +0.061 ns (d7c00cf)
   * - Flat, fill as grounded metal, slow setup / fast hold
     -
     - +0.957 / +0.079 ns (d7c00cf)
   * - Flat IR at 1.25 times the virus, VDD / VSS
     -
     - 0.367% / 0.356% (d7c00cf)
   * - Activ density
     - 38.59%
     - 31.05% (d7c00cf, fails); 35.32% (67e291f)
   * - Coverage, lines / branches
     - 99.0% / 99.3%
     -
   * - Mutants caught, all / control
     - 86.7% / 90.0%
     -

Not run
-------

The top's DRC with the kit's extra rules (``make drc-extra``) did not run to
its end on release 1.3's top. Its run holds about 27 GB for hours at this
size, and the machine cannot hold it beside a whole sign-off of the top; a
run beside the top's first sign-off was stopped when that sign-off ran out
of memory, and the release run came first.
