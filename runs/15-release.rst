Release 1.0
===========

Release 1.0 is commit 96e839c. A clean clone of it, beside nothing but the
locked limits, ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_CORES=8

which rebuilt both levels from synthesis to GDS and the hand-off views, ran
the sign-off command with the release bars on the partition and then on the
top, and then every check of the project's own (``make checks``). It ended
with exit status 0 after 2,187 s::

    SIGNOFF PASS fec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lanier_fec: 31 passed; not applicable: frozen, rebuilt, faults
    make signoff: exit 0 after 2187 s

The release bars leave out any ``[[extra_bench]]`` (there is none) and allow
nothing to be open; ``signoff/pending`` is empty. Both levels' ``record``
checks passed against ``runs/signoff.csv`` (19 of 19 items each).

A first clean run of commit 4bde226 failed the partition's coverage: in its
coverage build the partition bench's workload run stopped with a null handle
(``tb/fec_channel_tb.sv``, a queue's tail read in one expression with the
test of the queue's size). The same source passed in the main line's build,
and failed again when the clean clone's binary was run alone, so the fault
followed the build, not the run. The bench now tests the size first (commit
96e839c), and the partition's bench, coverage, mutants and gate-level runs
passed again before the second clone. The first clean run's top passed
every check but ``levels``, which needs a passing partition, and its layout
and own checks gave the same figures as this run.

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
     - +1.085 ns
   * - Hold slack, worst corner (fast)
     - +0.061 ns
     - +0.141 ns
   * - Power over the sustained virus window
     - 31.79 mW
     - 191.0 mW, each partition at 31.79 mW
   * - IR drop, VDD
     - 0.031% (0.373 mV), limit 0.5%
     - 0.169% (2.02 mV), limit 1.1%
   * - IR drop, VSS
     - 0.025% (0.294 mV), limit 0.5%
     - 0.160% (1.92 mV), limit 1.1%
   * - Coverage, lines and branches
     - 99.0% / 99.3%
     - 99.2% / 99.1%
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 16 of 20
   * - Standard-cell area
     - 464,394 um2
     - 892,817 um2
   * - DRC, LVS, antenna
     - pass
     - pass

Each level's sign-off IR feeds the level at its own supply pins: the
partition at its TopMetal1 straps, the top at its five taps of each rail on
TopMetal2, with each partition's current drawn at its pins.

Own checks
----------

::

    scan: PASS, 4 chains
    scan: PASS, 9 chains
    xprop: PASS, 19 control outputs known from the end of reset on, through each reset alone
    geometry: PASS
    flat: ok, insertion 3.192 ns, limit 5.1            (slow)
    flat: ok, skew 0.371 ns, limit 0.7                 (slow)
    flat: PASS                                         (six runs, three modes at two corners)
    flat ir: analysed power 238.75 mW = 1.25 x (top 63.85 mW + 4 x partition 31.79 mW)
    flat ir: ok, VDD flat worst 0.371% (4.45 mV), limit 2.000%
    flat ir: ok, VDD top at the partition pins 0.273% (3.28 mV), limit 1.375%
    flat ir: ok, VDD inside the worst partition 0.141% (1.69 mV), limit 0.625%
    flat ir: ok, VSS flat worst 0.358% (4.30 mV), limit 2.000%
    flat ir: ok, VSS top at the partition pins 0.249% (2.98 mV), limit 1.375%
    flat ir: ok, VSS inside the worst partition 0.111% (1.33 mV), limit 0.625%
    flat ir: PASS
    ir hotspots: PASS, no hot spot
    bist-tap: clean took 4 s, exit status 0
    bist-tap: stuck_9_17 took 3 s, exit status 0
    bist-tap: stuck_18_5 took 4 s, exit status 0
    bist-tap: stuck_9_17_functional took 4 s, exit status 0

Flat timing's worst paths lie inside a partition: setup +0.992 ns (slow,
func and mbist) and hold +0.074 ns (fast, func and mbist). The maps of both
rails from this run's flat IR are ``doc/images/ir_vdd.png`` and
``doc/images/ir_vss.png``, copied from ``build/checks/flat_ir`` as
``make ir-maps`` does.

Hand-off
--------

``make handoff`` ran within ``make``. Its manifest lists 24 files, and names
commit 53dc1a8, the last change of the layout's inputs, for every one::

    fec_channel.gds           8e461dfa...7b1d  flow/finish.tcl, build/fec_channel/6_finish.log
    fec_channel_fast.spef     add64b29...2645  scripts/handoff_spef.tcl, build/handoff/work/fec_channel_fast.spef.log
    lanier_fec.gds            819f6608...b1ee  flow/top_finish.tcl, build/lanier_fec/6_finish.log
    lanier_fec.lef            961e4d0e...714b  flow/views.tcl, build/lanier_fec/views_slow.log
    lanier_fec_func.sdc       ee4cf966...b152  scripts/handoff_sdc.tcl, build/handoff/work/lanier_fec_func.sdc.log

The continuous integration command (``.ci/run``) passed in a clean clone of
commit 4bde226 with an empty home folder, in 773 s, and again on commit
16da245, after the partition bench's fix and the release's documents, in
670 s.
