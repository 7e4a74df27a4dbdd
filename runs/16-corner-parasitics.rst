Corner parasitics through every timing view
===========================================

Release 1.0 characterized each Liberty view of both levels, and ran the flat
timing across the hierarchy, on the nominal extraction at every corner; only
the hand-off SPEF followed each corner's RC. This record follows the change
to one extraction a corner that feeds the views, the flat timing and the
hand-off (commit 024d081), what the new views did to the top, and the fixes.
The RTL stays frozen at commit db97099 and the partition's layout is that of
release 1.0: its flow did not change, and its GDS, netlist and SPEF of each
corner are byte for byte those of release 1.0.

Extraction of each corner
-------------------------

``flow/extract.tcl`` extracts each level's routed database once for each
corner, with the rules that ``flow/rc_rules.tcl`` writes: the kit's OpenRCX
reference rules as they are at typical, and scaled value by value by the
kit's ``max`` (slow) or ``min`` (fast) rules over its ``nom`` rules. The stage
printed the spread of the ratios (``build/fec_channel/extract_slow.log`` and
``extract_fast.log``)::

    extract: slow resistance over nominal: median 1.170, 1.167 to 1.364 (1627 values)
    extract: slow capacitance over nominal: median 1.119, 1.007 to 1.216 (2071 values)
    extract: fast resistance over nominal: median 0.830, 0.636 to 0.833 (1627 values)
    extract: fast capacitance over nominal: median 0.868, 0.807 to 0.987 (2071 values)

These are the rules of the release 1.0 hand-off SPEF: the partition's SPEF
of each corner came out with the same SHA-256 as in 1.0. To see whether the
kit's ``nom`` rules could stand in for the reference, the partition was
extracted once with them as they are, in a session of the same stage with
only the rules file changed (not part of the flow): its functional setup
slack at the slow corner was -2.182 ns, against +0.997 ns on the reference.
So only the ratios of those rules are used.

Boundary arcs of the partition's views
--------------------------------------

``make boundary-arcs BOUNDARY_BEFORE=...`` read the views of release 1.0
(rebuilt from commit 96e839c, see `Release 1.0 rebuilt`_) and the new ones
(``scripts/boundary_arcs.py``). The worst figure over each table, and in
brackets at the table's first index point (the sharpest slew and the
smallest load), in ns; before is 1.0, after is 1.1:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Arc, before / after
     - slow
     - typical
     - fast
   * - Setup at an input, largest (``out_tready``)
     - 2.174 / 2.268 (1.675 / 1.765)
     - 1.391 / 1.391 (1.031 / 1.031)
     - 0.899 / 0.855 (0.645 / 0.611)
   * - Hold at an input, largest (``scan_in[0]``)
     - 1.194 / 1.258 (0.870 / 0.925)
     - 0.784 / 0.784 (0.561 / 0.561)
     - 0.541 / 0.516 (0.380 / 0.359)
   * - Clock to output, largest (``out_tdata[10]``)
     - 4.656 / 4.868 (3.035 / 3.239)
     - 2.969 / 2.969 (1.913 / 1.913)
     - 1.948 / 1.870 (1.258 / 1.183)
   * - Clock to output, smallest (``out_tuser[65]``)
     - 1.762 / 1.815
     - 1.117 / 1.117
     - 0.754 / 0.734

All 115 inputs with a setup arc and all 162 outputs keep their arcs. The
typical view is unchanged, as its parasitics are. At slow the partition now
launches up to 0.21 ns later and asks up to 0.09 ns more setup; at fast it
launches up to 0.08 ns earlier, and its earliest output comes 20 ps sooner,
which is what the top's hold sees. ``make boundary-arcs-fails`` shows the
script failing on a view with a table value that is no number and on one
cut short.

The top on the new views
------------------------

The top's synthesis reads the partition's slow view, so the whole top was
laid out again. Its sign-off without DRC (commit 173c727 flow) failed one
check, at the FIFO SRAM's address input::

    FAIL  electrical   25 of 28 items passed
      fail slew/func/slow_1p08V_125C: 1 pins over; worst u_egress_fifo.g_slice[0].u_ram.u_macro/A_ADDR[6] 0.6097 ns (at most 0.5952)

The pin's net is driven by an ``sg13g2_o21ai_1``, whose input comes from an
``sg13g2_inv_1`` that loads 0.23 pF with a 1.43 ns edge. The finish stage had
repaired against the nominal extraction, where the pin read 0.580 ns; on the
slow corner's extraction it read 0.619 ns. A trial of the repair on the
corner extractions resized and buffered other nets but reported the limit
still unmet at that driver, since no size of the ``o21ai`` gives a sharp
edge from so slow an input. The fix (commit f5c1ae1): the route stage also
extracts slow on the maximum RC and fast on the minimum, the finish repairs
slew, load and hold against those, and then buffers each SRAM input still
over the SRAM's tightest input limit (0.5952 ns) less the 15% margin, beside
its pin.

The rebuilt top's synthesis gave 31,692 cells against 32,417 in 1.0, and the
floorplan, which sized the die from the cell area, drew it 2.88 um narrower
with the notch 0.96 um narrower. The outline joined the targets at RTL
freeze, so the die width is now held at 1.0's (commit 0626e01), and the
floorplan stops if the cells ever need more; with a frozen width of
3,800.16 um in a scratch copy of the flow it stopped with::

    the cells need a die 3912.48 um wide at 54% utilization, over the frozen 3800.16 um

The top of commit 0626e01 has the 1.0 outline, 3,915.36 x 5,080.32 um with a
notch of 1,305.12 x 1,693.44 um, at 54.0% utilization. Its whole sign-off with
``--record`` passed (2,079 s, setup +1.102 ns, hold +0.165 ns), and so did its
DRC with the extra rules. But the project's hot-spot listing, run on it with
that sign-off's power, found two on VDD in the egress corner below the notch::

    ir hotspots: VDD (3270, 2830) um, egress corner under the notch, 4.54 mV (0.379%), 0.84 mV over 3.71 mV around, 800 um2
    ir hotspots: VDD (2190, 3150) um, egress corner under the notch, 4.49 mV (0.374%), 0.81 mV over 3.69 mV around, 400 um2

Within 20 um of the first stood twelve ``sg13g2_buf_8`` of one balancing
chain of the clock tree (``clkbuf_13_5_0`` to ``clkbuf_20_6_0``), in 40 x
16 um; at the second, the ``sg13g2_buf_16`` ``clkbuf_24_42_0`` 12 um from a
leaf buffer. The clock-tree stage set every clock buffer over its nearest
TopMetal1 strap pair, and the legalizer only spread those that chose the
same one. Now each buffer takes the nearest pair within two strap pitches
with no other clock buffer within 10 um along it, and else the nearest pair
(commit 7481cbc). A scratch build, listed with the power table of the last
sign-off (cells renamed since take their kind's mean), showed no hot spot on
either rail; the release run (record 17) lists them with its own power.

The top of commit 7481cbc keeps the outline. Its clock buffers moved 8.7 um
on average, against 5.9 um before; its finish buffered six SRAM inputs and
added 616 hold buffers (``build/lanier_fec/6_finish.log``). Its whole
sign-off is given under `Sign-off of the rebuilt top`_.

Flat timing
-----------

``make flat-timing`` now runs each corner on that corner's extraction of
both levels, at typical too, fails on any pin over its slew or load limit,
and gives the worst setup and hold of the paths through the partitions'
ports (clock pins left out). ``FLAT_NOMINAL=1`` repeats the nominal run of
1.0. Each cell gives three runs: 1.0's layouts on the nominal extraction (as
1.0 ran it), 1.0's layouts on the corner extractions, and 1.1's layouts
(commit 7481cbc) on the corner extractions:

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Corner, mode
     - Setup (ns)
     - Hold (ns)
     - Hold across the partitions' ports (ns)
   * - slow, ``func``
     - +0.992 / +0.959 / +0.843
     - +0.188 / +0.214 / +0.214
     - +0.909 / +0.948 / +1.006
   * - slow, ``shift``
     - +4.241 / +4.218 / +4.208
     - +0.352 / +0.339 / +0.339
     - +0.909 / +0.948 / +1.006
   * - slow, ``mbist``
     - +0.992 / +0.959 / +0.843
     - +0.188 / +0.214 / +0.214
     - +0.909 / +0.948 / +1.006
   * - typical, ``func``
     - +2.670 / +2.670 / +2.691
     - +0.127 / +0.127 / +0.127
     - +0.586 / +0.586 / +0.588
   * - typical, ``shift``
     - +4.402 / +4.402 / +4.395
     - +0.201 / +0.201 / +0.201
     - +0.586 / +0.586 / +0.588
   * - typical, ``mbist``
     - +2.670 / +2.670 / +2.691
     - +0.127 / +0.127 / +0.127
     - +0.586 / +0.586 / +0.588
   * - fast, ``func``
     - +3.474 / +3.507 / +3.482
     - +0.074 / +0.045 / +0.045
     - +0.356 / +0.327 / +0.345
   * - fast, ``shift``
     - +4.489 / +4.505 / +4.504
     - +0.113 / +0.116 / +0.116
     - +0.356 / +0.327 / +0.345
   * - fast, ``mbist``
     - +3.474 / +3.507 / +3.482
     - +0.074 / +0.045 / +0.045
     - +0.356 / +0.327 / +0.345

The worst hold of ``func`` lies inside a partition at every corner (from
``u_reset_sync.held`` to ``u_window_ctrl.in_esi[14]``), and at fast it fell
from +0.074 to +0.045 ns on the minimum RC; the partition's own sign-off,
whose fast extraction scales the capacitance alone, reads +0.061 ns. The
worst hold across a partition's port at fast, which 1.0 did not measure, is
+0.345 ns in 1.1, from ``scan_in[3]`` to a scan input in ``u_channel1``
(``build/checks/flat/lanier_fec/fast_func.boundary.rpt``). Insertion and skew
of the core clock at slow were 3.192 / 3.359 / 3.206 ns and 0.371 / 0.423 /
0.446 ns, within 5.1 and 0.7 ns.

The first run with the slew and load check flagged 1,024 read-data pins of
the banks: the platform's copy of the bank's Liberty views gives
``A_DOUT``'s maximum capacitance as ``"6.4e-14"``, which reads as zero
picofarads, where the kit's copy gives 0.064 pF; it is their only
difference. The flat run now reads the kit's SRAM views first (commit
05ff571). ``make flat-timing-fails`` shows the check failing under a slew
limit of 0.01 ns. On the corner extractions no pin is over its limit in any
of the nine runs, in 1.0's layouts or 1.1's.

Sign-off of the rebuilt top
---------------------------

A whole sign-off of the top of commit 7481cbc, with ``--record``, passed
(``signoff run signoff/lanier_fec.toml -j 6 --record``, 1,964 s)::

    SIGNOFF PASS lanier_fec: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures went into ``runs/signoff.csv`` (commit 6fdf4df), beside those of
release 1.0's reference run and of the run of commit 0626e01 before the
clock buffers were spread:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.0 (``runs/signoff.csv``)
     - 0626e01
     - 7481cbc
   * - Setup slack, slow corner
     - +1.235 ns
     - +1.102 ns
     - +0.975 ns
   * - Hold slack, fast corner
     - +0.118 ns
     - +0.165 ns
     - +0.145 ns
   * - Synthesized cells
     - 32,417
     - 31,692
     - 31,692
   * - Cell area
     - 896,270 um2
     - 887,463 um2
     - 885,984 um2
   * - Power over the sustained virus window
     - 190.7 mW
     - 192.2 mW
     - 192.2 mW
   * - Wire length
     - 5.98 m
     - 6.04 m
     - 6.03 m
   * - IR drop, VDD / VSS (limit 1.1%)
     -
     - 0.175% / 0.162%
     - 0.171% / 0.162%
   * - Electrical (slew, load, fanout)
     -
     - 28 of 28
     - 28 of 28

The die area is 19,891,282 um2, as in 1.0. The mutants were 26 of 30 and 16
of 20, coverage 99.2% of lines and 99.1% of branches. On that run's power,
``make ir-hotspots`` found no hot spot on either rail (worst tile 4.40 mV on
VDD, 4.27 mV on VSS; excess at the 99.9th percentile 0.44 and 0.43 mV).
Earlier whole runs of the top of commit f5c1ae1, before the outline was
frozen, passed every check but ``record`` (31,692 synthesized cells against
the recorded 32,417) and then, with ``--record``, every check.

The top's DRC with the extra rules
----------------------------------

The top's sign-off runs the kit's main rules only (``[decks] extra_rules =
false``), and the release bars leave the extra rules out at its size. The
top's layout was checked with both by the drc check alone, with a copy of
the top's configuration that sets ``extra_rules = true`` (now ``make
drc-extra``), on 8 cores, on a frozen copy of the layout. On the layout of
commit 7481cbc::

    PASS  drc          3 of 3 items passed, 3826 s
            note: black boxes, not checked inside: fec_channel (passed in build/signoff/fec_channel/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

It ran 862 KLayout rules, against 590 in the main-rules run of the top's
whole sign-off, and found no marker; the GDS held every shape and cell of
the database. It took 1:03:51 of wall time while another sign-off run shared
the machine, and the sign-off process peaked at 10.3 GB, with up to three
KLayout processes of 2.4 to 7.5 GB beside it. The partition inside is a
black box here; the partition's own whole run without the release bars ran
the same 862 rules on its GDS and passed. The release run's top (record 17)
has a DEF byte for byte equal to the one checked (SHA-256 3514b6f1...).

The same run had passed twice before on layouts that were then replaced:
commit f5c1ae1 (3,581 s) and commit 0626e01 (3,627 s).

Release 1.0 rebuilt
-------------------

Release 1.0 stays buildable from its commit. A worktree of commit 96e839c
with its own ``build`` link ran ``make all THREADS=4`` in 269 s. Its hand-off matched the release run's manifest (record 15) where
that names a checksum: ``lanier_fec.lef`` 961e4d0e...714b,
``lanier_fec_func.sdc`` ee4cf966...b152 and ``fec_channel_fast.spef``
add64b29...2645. To rebuild it::

    git worktree add ../lanier-fec-1.0 96e839c
    cd ../lanier-fec-1.0
    mkdir -p /var/cache/lanier-fec/build-1.0 && ln -s /var/cache/lanier-fec/build-1.0 build
    make all THREADS=8

Its release run was ``make signoff SIGNOFF_FLAGS=--release THREADS=8
SIGNOFF_CORES=8`` in such a checkout with the locked limits beside it (record
15); that sign-off was not repeated in the rebuilt worktree.
