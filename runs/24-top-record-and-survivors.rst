Top record and bench survivors, release 1.3
===========================================

The release runs of release 1.3 (records 22 and 23) left the top's sign-off
check ``record`` failing, since ``runs/signoff.csv`` held no row of
``lanier_fec_tapeout``, and the top's bench let three mutants of the
``control`` draw and four of the ``all`` draw survive. This record writes the
top's figures, reads each survivor, and adds the one bench check that a
survivor showed to be missing. The layouts are those of record 23 (top DEF
509b0fd4..., stream 36492dd7...; partition stream c362f375...), rebuilt in
the working build from commit 417ac85.

Recorded figures
----------------

Sign-off renews the figures of the checks that a run with ``--only`` takes.
The top's 17 recorded figures come from eight checks, so the working build
ran::

    signoff run signoff/lanier_fec_tapeout.toml --record -j 6 \
      --only bench,size,placement,routing,power,slack,constrained,exceptions \
      --out build/signoff/lanier_fec_record

from 20:04 to 22:29. Every check passed, routing taking 8,641 s of the
2 h 25 min, and the run wrote its rows::

    PASS  slack        69 of 69 items passed, 509 s
    PASS  power        5 of 5 items passed, 1260 s
    PASS  routing      6 of 6 items passed, 8641 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared

The figures equal those of record 23's release run: setup +0.974 ns, hold
+0.161 ns, 192.81 mW, 6,034,788 um of wire, 67,836 timed endpoints. The
check ``record`` has not been judged by a whole run of the top since, so the
README keeps the item open until the next release run.

Survivors of the top's bench
----------------------------

Each survivor of record 23 was read in the RTL, then put by hand into a
scratch copy of the RTL and run through all eleven runs of the bench with the
simulator, with a monitor bound into ``lanier_fec`` that logs every change of
every output port with its time. The traces were compared with those of the
unchanged RTL by their MD5 sums.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Finding
   * - 13, all
     - The bank MBIST controller never raises ``mbist_valid``.
     - The March reads are not compared. No port output moves in any run.
   * - 17, all
     - Channel 2 bank 3's collar is always quiet.
     - That bank gets no March operations. No port output moves.
   * - 24, all
     - Bit 3 of the status synchronizer (channel 0 bank 3's failure) is
       held at 0.
     - The flag rises only on a read mismatch, and the SRAM models never
       fail. No port output moves.
   * - 29, all
     - FIFO slice 3's BIST enable follows its target every cycle.
     - The enable switches one cycle early, inside the collar's quiet
       window, where both ports are idle. No port output moves.
   * - 98, control
     - The held flow ID of the configuration transfer loads in every
       ``pclk`` cycle.
     - A ``CH_CFG`` write that meets a waiting transfer gives the core the
       new flow ID with the old payload types. Caught by the new step of
       ``resets`` below.
   * - 108, control
     - Channel 1 bank 0 never takes the BIST port.
     - As for 17. No port output moves.
   * - 109, control
     - The wait between pass and done is inverted, which in the netlist
       ends the run 48 cycles after pass is set, one cycle after it.
     - Only the ``mbist`` run moves: the ingress ``tready`` rises 408.5 ns
       sooner after the pass started through APB. The interface bounds the
       run only from above, so no check is written.

For 13, 17, 24, 29 and 108 all eleven traces equal the clean ones. A run of
the BIST with a failing SRAM would expose 24 and the dropped operations, but
the bench drives the top through its ports and the SRAM models it uses do not
fail; ``make bist-tap-fault`` on the final netlists is the project's run with
a stuck bit, and it was not extended to these SRAMs.

Configuration transfer against a core reset
-------------------------------------------

Mutant 98 changes what a core reset does to a configuration write in flight.
``CH_CFG`` writes are refused while ``STATUS[0]`` shows a core reset, so the
only window is a reset that meets a transfer before the core takes it.
Commit c56b98a adds twelve steps to ``resets``: two ``CH_CFG`` writes back to
back, a core reset 2 to 46 ns after the ``pclk`` edge that follows the first,
and a packet waiting at the release. The packet must leave with the source
payload type of one of the two words, and the repair of its group must carry
that word's flow ID, since a register reaches the core whole. The model
accepts either payload type on that packet and takes the group's flow ID from
the one it shows.

On the unchanged RTL all eleven runs pass, and the first word reaches the
core at all twelve points. On the copy with mutant 98 ``resets`` fails with
12 repair mismatches at byte 20, then 3 more from windows that still hold the
wrong flow ID; with the RTL's own assertion on the transfer removed, as in
sign-off's mutated netlist, it fails with 15.

The top's bench, coverage and mutation checks then ran on the new bench::

    signoff run signoff/lanier_fec_tapeout.toml -j 14 \
      --only design,bench,coverage,mutants --out build/signoff/mutants-top

    PASS  bench        16 of 16 items passed, 124 s
    PASS  coverage     3 of 3 items passed, 138 s
    PASS  mutants      2 of 2 items passed, 440 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 23
     - Record 24
   * - Mutants caught, all
     - 26 of 30
     - 26 of 30
   * - Mutants caught, control
     - 17 of 20
     - 18 of 20
   * - Coverage, lines and branches
     - 99.2% / 99.1%
     - 99.2% / 99.1%
   * - Bench, eleven runs, processor time
     - 15.3 s
     - 15.8 s
   * - ``resets`` run, processor time
     - 1.3 s
     - 1.8 s

The remaining survivors are 13, 17, 24 and 29 (all) and 108 and 109
(control), as in the table above.

The gate simulation then ran the new bench on both of the top's netlists
(``--only gatesim -j 4``)::

    PASS  gatesim      22 of 22 items passed, 606 s

DRC with the extra rules
------------------------

``make drc-extra`` was started twice on the same layout with 6 cores. The
first start, at 20:20 beside the record run and a scratch build of the
bench, filled the machine's 47 GB of memory and 47 GB of swap, and at 21:10
the kernel killed the part ``extra0`` (8.3 GB resident); that run was
stopped at 22:40, since a part lost is a check that cannot pass. The second
start, at 22:57, had the machine to itself but for the bench and gate
simulation runs above, and 24 GB more swap from 00:09. The table gives each
part's resident and swapped memory in GB from a two-minute sample.

.. list-table::
   :header-rows: 1

   * - Time
     - density
     - extra0
     - extra1
     - extra2
     - extra4
   * - 23:59
     - 12.5
     - 25.4
     - 7.9
     - 17.8
     - 13.8
   * - 00:33
     - 5.2
     - 34.3
     - 7.8
     - 12.1
     - 18.8
   * - 00:59
     - ended 00:56
     - 37.4
     - 7.5
     - 12.1
     - 23.5

Each part runs the kit's deck flat on one core. After two hours only the
density part had ended, and ``extra3`` and ``extra5`` had not started, so
the run could not end within this session; it was still running when this
record was written. On release 1.1, without fill, the same rules passed
within a 2,079 s whole sign-off (record 16).

Not run
-------

The top's other sign-off checks were not run again on the new bench; the
bench's figures and the layouts are unchanged. The top's DRC with the extra
rules did not end (above).
