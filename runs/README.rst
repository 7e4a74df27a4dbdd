====
Runs
====

Each row is one run of the flow or of sign-off that decided something. WNS,
TNS and hold are at the slow corner for setup and the worst corner for hold,
with 5% OCV and 0.25 ns setup uncertainty; before the clock tree the clocks
are ideal. A record of each numbered run is in this folder.

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 10 10 10 9 9 14

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01
     - partition
     - placement
     - +0.266
     - 0
     - not timed
     - n/a
     - n/a
     - 405,762 (synthesis)
   * - 01
     - top
     - placement
     - -1.604
     - -45.5
     - not timed
     - n/a
     - n/a
     - n/a
   * - 02
     - partition
     - sign-off (timing, DRC)
     - +0.592
     - 0
     - +0.074
     - 0
     - 167 (M1.b)
     - 457,715
   * - 02
     - partition
     - sign-off (timing, DRC, LVS)
     - +0.936
     - 0
     - +0.069
     - 0
     - 0
     - 453,696
   * - 04
     - partition
     - placement
     - +0.871
     - 0
     - not timed
     - n/a
     - n/a
     - n/a
   * - 05
     - top
     - placement
     - +1.340
     - 0
     - not timed
     - n/a
     - n/a
     - n/a
   * - 06
     - partition
     - full sign-off
     - +1.101
     - 0
     - +0.075
     - 0
     - 0
     - 464,710
   * - 06
     - partition
     - full sign-off (fec_channel_full2)
     - +0.988
     - 0
     - +0.045
     - 0
     - 0
     - 464,439
   * - 07
     - top
     - routed GDS (router's figures)
     - +1.472
     - 0
     - +0.126
     - 43, cleared
     - 0 (router)
     - 880,837
   * - 08
     - top
     - sign-off without decks
     - +1.348
     - 0
     - -0.042
     - n/a
     - not run
     - 878,620
   * - 09
     - top
     - sign-off timing after grid and hold repair
     - +1.403
     - 0
     - +0.132
     - 43, cleared
     - 0 (router)
     - about 886,000
   * - 10
     - partition
     - whole sign-off (fec_channel)
     - +0.997
     - 0
     - +0.061
     - 0
     - 0
     - 464,394
   * - 10
     - top
     - whole sign-off, top_full1
     - +1.037
     - 0
     - +0.143
     - 68, cleared
     - not finished
     - 889,834
   * - 10
     - top
     - whole sign-off (lanier_fec)
     - +1.042
     - 0
     - +0.142
     - 67, cleared
     - 0
     - 898,692
   * - 12
     - partition
     - whole sign-off, own bench, SIGNOFF PASS
     - +0.997
     - 0
     - +0.061
     - 0
     - 0
     - 464,394
   * - 12
     - top
     - whole sign-off, SIGNOFF PASS
     - +1.042
     - 0
     - +0.142
     - 67, cleared
     - 0
     - 898,692
   * - 13
     - top
     - whole sign-off after hot-spot steps 1 and 2, SIGNOFF PASS
     - +1.235
     - 0
     - +0.118
     - 77, cleared
     - 0
     - 896,270
   * - 15
     - partition
     - release run, clean clone, SIGNOFF PASS
     - +0.997
     - 0
     - +0.061
     - 0
     - 0
     - 464,394
   * - 15
     - top
     - release run, clean clone, SIGNOFF PASS (hot-spot step 3)
     - +1.085
     - 0
     - +0.141
     - 77, cleared
     - 0
     - 892,817
   * - 16
     - top
     - whole sign-off, spread clock buffers (7481cbc), SIGNOFF PASS
     - +0.975
     - 0
     - +0.145
     - 95, cleared
     - 0 (extra rules too)
     - 885,984
   * - 17
     - partition
     - release run 1.1, clean clone, SIGNOFF PASS
     - +0.997
     - 0
     - +0.061
     - 0
     - 0
     - 464,394
   * - 17
     - top
     - release run 1.1, clean clone, SIGNOFF PASS
     - +0.975
     - 0
     - +0.145
     - 95, cleared
     - 0
     - 885,984
   * - 18
     - partition
     - ECO: spare cells on 1.1's layout, whole sign-off, SIGNOFF PASS
     - +0.997
     - 0
     - +0.061
     - 0
     - 0
     - 468,425
   * - 18
     - top
     - ECO, first patch (whole cones): route failed, 20 violations after 15 min
     - n/a
     - n/a
     - n/a
     - 44
     - 20
     - n/a
   * - 18
     - top
     - ECO, second patch: whole sign-off failed electrical (3.2 ns slew), stopped
     - +1.049 (flow)
     - 0
     - +0.150 (flow)
     - 36, cleared
     - 0
     - 893,735
   * - 18
     - top
     - ECO, third patch (gates on old inputs): whole sign-off, gate simulation failed on the bench's scan phase
     - +0.974
     - 0
     - +0.145
     - 0
     - 0
     - 893,641
   * - 19
     - partition
     - release run 1.2, clean clone, SIGNOFF PASS
     - +0.997
     - 0
     - +0.061
     - 0
     - 0
     - 468,425
   * - 19
     - top
     - release run 1.2, clean clone, SIGNOFF PASS
     - +0.974
     - 0
     - +0.145
     - 0
     - 0
     - 893,641
   * - 20
     - both
     - extraction compared with sign-off's net by net on release 1.2's layouts; flat timing on the new extraction
     - +0.973 (flat)
     - 0
     - +0.061 (flat)
     - n/a
     - n/a
     - n/a
   * - 21
     - partition
     - tape-out ECO (decap cells, fill), whole sign-off, SIGNOFF OPEN on TM2.c alone
     - +0.997
     - 0
     - +0.061
     - 0
     - 1 (TM2.c)
     - 468,425
   * - 21
     - top
     - tape-out ECO (30 SRAM input buffers), sign-off slack, electrical, clocks, frozen
     - +0.974
     - 0
     - +0.161
     - 0
     - 0
     - n/a
   * - 22
     - partition
     - release run 1.3, clean clone of d7c00cf, SIGNOFF FAIL on TM2.c alone (open row)
     - +0.997
     - 0
     - +0.061
     - 0
     - 1 (TM2.c)
     - 468,425
   * - 22
     - top
     - release run 1.3: stopped by the memory limit in DRC; with decap cells (27b11ea) 24 checks passed, run not ended
     - +0.974
     - 0
     - +0.161
     - 0
     - not finished
     - n/a
   * - 23
     - partition
     - release run 1.3, clean clone of 55dff67 (top's stream with its prBoundary), SIGNOFF FAIL on TM2.c alone (open row)
     - +0.997
     - 0
     - +0.061
     - 0
     - 1 (TM2.c)
     - 468,425
   * - 23
     - top
     - release run 1.3: killed by the memory limit after 24 checks, with the extra-rules DRC beside it; run again alone at a29d360: SIGNOFF FAIL, 28 passed; drc (notch windows, off-grid kit SRAM pins), lvs and levels follow the open rows; record: no csv row
     - +0.974
     - 0
     - +0.161
     - 0
     - 7 rules (open rows)
     - n/a
   * - 24
     - top
     - figures recorded by eight checks with --record (all passed); bench with the CH_CFG reset steps (c56b98a): mutants 26 of 30 and 18 of 20
     - +0.974
     - 0
     - +0.161
     - 0
     - not run
     - n/a
   * - 25
     - partition
     - TopMetal2 fill between the top's re-laid straps (28.6%), sign-off with the release bars: SIGNOFF PASS, on the first stream and on the stream without its stray cells
     - +0.997
     - 0
     - +0.061
     - 0
     - 0
     - 468,425
   * - 25
     - top
     - TopMetal2 straps re-laid at one offset over the partitions, sign-off with the release bars: SIGNOFF FAIL, 31 passed; drc fails only the notch windows (open rows); lvs, levels, record pass
     - +0.980
     - 0
     - +0.162
     - 0
     - 6 windows in each of 6 rules (open rows)
     - n/a
   * - 26
     - partition
     - release 1.3's layouts, rebuilt in an empty build; sign-off with the release bars: SIGNOFF PASS, 31 passed
     - +0.997
     - 0
     - +0.061
     - 0
     - 0
     - 468,425
   * - 26
     - top
     - release 1.4: RTL mends, the top laid out again (run, spares, tape-out and slew stages); sign-off with the release bars: SIGNOFF FAIL, 31 passed; drc fails only the notch windows (open rows); lvs, levels, record pass
     - +1.515
     - 0
     - +0.139
     - 0
     - 6 windows in each of 6 rules (open rows)
     - 902,517
   * - 27
     - partition
     - release 1.3's released stream, DRC with the kit's extra rules in a run of its own: PASS, 0 errors of the maximal deck
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 468,425
   * - 27
     - top
     - release 1.4's slew stage with buffers at the channel mouths and the hot-spot clock buffers over their straps; sign-off with the release bars: SIGNOFF FAIL, 30 passed; drc fails only the notch windows (open rows), goals on the 4 moved cells (goal mended after at 0740814, then goals 6 of 6 in a run of its own); lvs, levels, record pass
     - +1.524
     - 0
     - +0.129
     - 0
     - 6 windows in each of 6 rules (open rows)
     - 902,517
   * - 28
     - top
     - record 27's layout, rebuilt byte for byte in a clean clone; sign-off with the release bars and three planted faults: SIGNOFF FAIL, 32 passed; drc fails only the notch windows (open rows); lvs, goals, faults, record pass
     - +1.524
     - 0
     - +0.129
     - 0
     - 6 windows in each of 6 rules (open rows)
     - 902,517

RTL freeze
==========

The RTL is frozen at commit db97099, the last change to ``rtl/``, which
joined the partition scan chains to the top chains so that both levels'
netlists give the partitions the same inputs as the RTL. A later RTL change
needs a reason from a report, a review or a failing test, and is recorded
here. Release 1.2 changes the RTL as an ECO: ``rtl/`` stays frozen, and the
change is ``eco/rtl.patch``, whose reason is IEEE 1149.1's inactive TDO
outside the shift states (Design review, Findings of release 1.2).

The figures of ``runs/signoff.csv`` were written by the sign-off command
(``--record``): the partition's in its whole run of record 12, the top's in
its whole run on the corner views (record 16). Until then the top's came from
its whole run after hot-spot steps 1 and 2 (record 13), which the release run
of 1.0 (record 15) met within 2%. The rows of the ECO's configurations
(``fec_channel_eco``, ``lanier_fec_eco``) were written by their whole runs of
record 18, and the partition's rows of release 1.3 (``fec_channel_tapeout``)
by its whole run of record 21. The top's rows of release 1.3
(``lanier_fec_tapeout``) were written by a run of the eight checks that make
its recorded figures (``--only bench,size,placement,routing,power,slack,
constrained,exceptions --record``) on release 1.3's layout (record 24). Its
figures equal those of the release run of record 23. On the re-laid TopMetal2 straps, a run of
``--only power,slack --record`` renewed its power and slack rows (record 25),
which the top's whole run then met within 2%.

Release 1.4 changes the top's RTL as an ECO too: ``rtl/`` stays frozen, and the change is
``eco/release14/rtl.patch`` on release 1.2's sources. Its reasons are the rules of Lanier-FEC
interfaces that release 1.3 broke at the ports (Design review, Findings of release 1.4, H1 to
H3). The rows of ``lanier_fec_release14`` were written by a run of the eight checks that make
the recorded figures with ``--record`` on release 1.4's layout (record 26), before its whole run.
The whole runs on the layout of record 27's slew stage (records 27 and 28) met them within 2%.
