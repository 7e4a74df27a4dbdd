Release 1.1
===========

Release 1.1 is commit 6fdf4df. Its layout inputs last changed in commit
7481cbc; the commit after it only records the top's sign-off figures in
``runs/signoff.csv``. A clean clone of it, beside nothing but the locked
limits, ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_CORES=8

which rebuilt both levels from synthesis to GDS, the extractions of each
corner and the hand-off views, ran the sign-off command with the release bars
on the partition and then on the top, and then every check of the project's
own (``make checks``). It ended with exit status 0 after 2,503 s::

    SIGNOFF PASS fec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lanier_fec: 31 passed; not applicable: frozen, rebuilt, faults
    make signoff: exit 0 after 2503 s

The release bars allow nothing to be open; ``signoff/pending`` is empty. Both
levels' ``record`` checks passed against ``runs/signoff.csv`` (19 of 19
items each). The top's DEF is byte for byte the one that passed the kit's
extra DRC rules (record 16).

A first clean run, of commit 9ab059d, passed both levels' sign-off under the
release bars and then failed the project's hot-spot listing, with two VDD hot
spots in the egress corner below the notch (0.84 and 0.81 mV over their
surroundings), after 2,514 s; ``make checks`` stopped there, so the memory
BIST through the TAP did not run in it. The clock-tree stage now spreads the
clock buffers (commit 7481cbc, record 16), and this second clean run passed.

The continuous integration command (``.ci/run``) passed in a clean clone of
commit 6fdf4df with an empty home folder in 842 s, while other runs shared
the machine (``ci: passed in 841 s``). It had passed on commit 9ab059d too,
in 900 s.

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
     - +0.975 ns
   * - Hold slack, worst corner (fast)
     - +0.061 ns
     - +0.145 ns
   * - Power over the sustained virus window
     - 31.79 mW
     - 192.2 mW, each partition at 31.79 mW
   * - IR drop, VDD
     - 0.031% (0.373 mV), limit 0.5%
     - 0.171% (2.05 mV), limit 1.1%
   * - IR drop, VSS
     - 0.025% (0.294 mV), limit 0.5%
     - 0.162% (1.95 mV), limit 1.1%
   * - Coverage, lines and branches
     - 99.0% / 99.3%
     - 99.2% / 99.1%
   * - Mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 16 of 20
   * - Synthesized cells
     - 21,303
     - 31,692
   * - Cell area
     - 464,394 um2
     - 885,984 um2
   * - Die area (goal)
     - 2,008,149 um2 (2,020,000)
     - 19,891,282 um2 (20,000,000)

The partition's layout, netlist and parasitics are those of release 1.0;
only its Liberty views changed (record 16).

The project's own checks
------------------------

All passed in the same run (``build/checks``):

- Scan shift (``make scan-check CHECK_STAGE=6_final``): the partition's four
  chains (955, 955, 955 and 954 flops) and the top's nine (2,641 or 2,642
  flops each through two partition chains, and 1,301 on ``pclk``) shifted a
  marker through.
- Four-state reset check: three seeds, 19 control outputs known from the end
  of reset on.
- Geometry of the top's GDS: die 3,915.36 x 5,080.32 um with the notch, three
  30.00 um channels with no cell, five taps per rail on the west edge, no
  TopMetal2 within 5 um of the notch, no TM2.bR spacing under 5 um.
- Flat timing on each corner's extraction of both levels, nine runs, no pin
  over a slew or load limit:

  .. list-table::
     :header-rows: 1
     :widths: 16 28 28 28

     * - Corner
       - Setup / hold (ns), worst mode
       - Hold across the partitions' ports (ns)
       - Insertion / skew (ns)
     * - slow
       - +0.843 / +0.214
       - +1.006
       - 3.206 / 0.446
     * - typical
       - +2.691 / +0.127
       - +0.588
       - 2.046 / 0.340
     * - fast
       - +3.482 / +0.045
       - +0.345
       - 1.402 / 0.273

- Flat IR at 1.25 times the virus power, fed at the taps alone: worst 0.367%
  on VDD and 0.356% on VSS (limit 2%); the top at the partition pins 0.275%
  and 0.250% (share 1.375%); inside the worst partition 0.141% and 0.111%
  (share 0.625%).
- IR hot spots: none on either rail (worst tile 4.40 mV on VDD and 4.27 mV on
  VSS, excess over the surroundings at the 99.9th percentile 0.44 and
  0.43 mV, margin 0.75 mV).
- Memory BIST through the TAP on the final netlists: the clean run and the
  three stuck-bit runs passed, each in 4 or 5 s.

The IR maps in ``doc/images/ir_vdd.png`` and ``ir_vss.png`` and the README's
picture were drawn from the main line's build of the same layout, whose top
DEF and hand-off LEF and SDC have the same SHA-256 as this run's.

Hand-off
--------

``make handoff`` ran within ``make``. Its manifest lists 24 files and names
commit 7481cbc, the last change of the layout's inputs, for every one, with
the extraction and rules of each corner in its Parasitics section::

    fec_channel_fast.lib      fd4fece0...12b1  flow/views.tcl, build/fec_channel/views_fast.log
    lanier_fec.gds            cef2da7d...96e0  flow/top_finish.tcl, build/lanier_fec/6_finish.log
    lanier_fec.lef            d14c0022...620d  flow/views.tcl, build/lanier_fec/views_slow.log
    lanier_fec_fast.lib       15d0cb54...3f67  flow/views.tcl, build/lanier_fec/views_fast.log
    lanier_fec_fast.spef      558b6e82...54f7  flow/extract.tcl, build/lanier_fec/extract_fast.log
    lanier_fec_func.sdc       79574d27...f53b  scripts/handoff_sdc.tcl, build/handoff/work/lanier_fec_func.sdc.log

Against the 1.0 LEF, 378 of the top's 564 pins moved along their edges, by
up to 423 um (``test_mode``); the 148 egress pins on the notch and the
outline did not move (design review E9).
