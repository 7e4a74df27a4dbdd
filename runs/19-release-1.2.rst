Release 1.2
===========

Release 1.2 is commit 7738663. A clean clone of it, beside nothing but the
locked limits, ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_CORES=8

which rebuilt release 1.1's layouts from the frozen tree, applied the
patches of ``eco/`` to a copy of the sources, built the ECO of both levels
with their extractions, views and hand-off, ran the sign-off command with the
release bars on the partition's and then the top's ECO configuration, and
then every check of the project's own on the ECO (``make eco-checks``). It
ended with exit status 0 after 2,628 s::

    SIGNOFF PASS fec_channel_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lanier_fec_eco: 32 passed; not applicable: rebuilt, faults
    make signoff: exit 0 after 2628 s

The release bars allow nothing to be open; ``signoff/pending`` is empty. Both
levels' ``record`` checks passed against the rows that record 18's whole
runs wrote (19 of 19 items each), and the top's ``levels`` check found the
partition's run of the same GDS and RTL. The goals of the ECO passed: no cell
of release 1.1 moved, was resized or removed at either level.

Two clean runs came before it. The one of commit cb2e74d was stopped during
the top's sign-off, after the partition had passed, when CI in a clean clone
of the same commit stopped at the top's floorplan check (the check read the
top's config without the flow folder that its pin file line needs; fixed in
commit d9aeba3). The one of commit 5154ca1 passed both levels' sign-off under
the release bars (``SIGNOFF PASS fec_channel_eco: 31 passed``,
``SIGNOFF PASS lanier_fec_eco: 32 passed``) and then stopped at
``make lef-compare-fails``, whose log folder did not exist yet in a clean
build, so the project's checks after it did not run; it ended with exit
status 2 after 2,398 s. Commit 7738663 makes the folder.

The continuous integration command (``.ci/run``) passed in a clean clone of
commit 7738663 with an empty home folder in 736 s (``ci: passed in 736 s``),
while the release run shared the machine. It had passed on commit 5154ca1
too, in 744 s.

Start and ECO
-------------

The clean clone's rebuilt start has release 1.1's DEFs, SHA-256 5462fe14...
for the partition and 3514b6f1... for the top (record 17), and its ECO gave
the same DEFs as the ECO of record 18 (partition 6835fe3b..., top
f29a6912...).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``fec_channel``
     - ``lanier_fec``
   * - Setup slack, slow corner
     - +0.997 ns
     - +0.974 ns
   * - Hold slack, worst corner (fast)
     - +0.061 ns
     - +0.145 ns
   * - ``tdo_oe`` output setup / hold, worst corner
     -
     - +2.881 ns / +50.539 ns
   * - Power over the sustained virus window
     - 31.79 mW
     - 192.2 mW, each partition at 31.79 mW
   * - IR drop, VDD
     - 0.031% (0.374 mV), limit 0.5%
     - 0.171% (2.05 mV), limit 1.1%
   * - Frozen: added, removed, resized, moved, nets rerouted
     - 264, 0, 0, 0, 82
     - 504, 0, 0, 0, 306
   * - Coverage, lines and branches
     - 99.0% / 99.3%
     - 99.2% / 99.1%
   * - Mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 17 of 20
   * - Synthesized cells
     - 21,303
     - 31,774

The project's own checks on the ECO, in the same run: both LEF comparisons
(the partition's unchanged, the top's with ``tdo_oe`` added) and the failing
comparison without it listed, scan shift through the 9 top chains and the 4
of the partition, four-state after reset (20 control outputs known, three
seeds), geometry, flat timing at each corner and mode (worst +0.842 ns setup
at slow, +0.045 ns hold at fast, no pin over its slew or load limit), flat
IR at 1.25 times the virus (VDD 0.367%, VSS 0.356%, limit 2%), no IR hot
spot on either rail, and memory BIST through the TAP clean and with each of
the three stuck bits.

Earlier releases
----------------

Release 1.1 is rebuilt by this tree, as the start of the ECO (above). It
also stays buildable from its own commit. A worktree of commit 6fdf4df with
its own ``build`` link ran ``make all THREADS=4`` in 3 min 50 s, with the
same DEFs and with a hand-off equal to release 1.1's (``lanier_fec.lef``
d14c0022..., ``lanier_fec_func.sdc`` 79574d27..., ``fec_channel_fast.spef``
add64b29..., ``lanier_fec.v`` 60c293cc...). A worktree of commit 96e839c
(release 1.0) ran ``make all THREADS=4`` in 4 min 18 s, and its hand-off
matched record 15 where that names a checksum (``lanier_fec.lef``
961e4d0e...714b, ``lanier_fec_func.sdc`` ee4cf966...b152,
``fec_channel_fast.spef`` add64b29...2645). To rebuild either::

    git worktree add ../lanier-fec-1.1 6fdf4df     # or 96e839c for 1.0
    cd ../lanier-fec-1.1
    mkdir -p /var/cache/lanier-fec/build-1.1 && ln -s /var/cache/lanier-fec/build-1.1 build
    make all THREADS=8

Their sign-off runs were not repeated in these worktrees.
