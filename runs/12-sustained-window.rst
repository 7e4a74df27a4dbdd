Power over the sustained window, and the first pass of both levels
=================================================================

Power used to be averaged over the whole workload run, warm-up,
configuration and drain included, so the virus power and every IR figure
read low. Both workload runs now print the start and end of the window in
which every channel runs at line rate (``FIGURE sustained_start_ns`` and
``sustained_end_ns``), and ``[power]`` of both levels takes its activity from
that window alone.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Bench and workload
     - Sustained window
   * - Partition
     - its own bench (record 11), one channel's share of the virus
     - 102,589 to 953,589 ns
   * - Top
     - the top's bench, four channels at 1,500 Mb/s, k = 2, sink at 10 Gb/s
     - 106,525 to 957,525 ns

Both levels then went through whole sign-off runs with ``--record``, the
partition on commit 8d85fea with the layout unchanged since record 10
(``build/signoff/fec_channel``), the top on commit e5b9416 with the layout
of commit 09d53a7 (``build/signoff/lanier_fec``)::

    fec_channel
    PASS  mutants      2 of 2 items passed, 369 s
    PASS  power        3 of 3 items passed, 191 s
            note: activity is counted from 102589 to 953589 ns of the run's 965086
    PASS  ir           2 of 2 items passed, 224 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    SIGNOFF PASS fec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    lanier_fec
    PASS  power        5 of 5 items passed, 769 s
    PASS  ir           2 of 2 items passed, 1032 s
    SIGNOFF PASS lanier_fec: 30 passed; not applicable: frozen, rebuilt, faults, record

This is the first run in which both levels pass. The top's ``levels`` check
passes on the partition's run, and the pending list is empty.

The flat IR run (``make flat-ir``) was repeated with the new power tables of
both runs, at 1.25 times the virus power.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Record 10, whole workload run
     - Sustained window
   * - Partition power, sign-off
     - 30.80 mW
     - 31.79 mW
   * - Partition IR drop, sign-off
     - 0.030%
     - 0.031%
   * - Top power with four partitions, sign-off
     - 186.34 mW
     - 190.91 mW
   * - Top IR drop, sign-off (partitions as currents at their pins)
     - 0.166%
     - 0.169%
   * - Flat IR, worst, VDD / VSS
     - 0.436% / 0.400%
     - 0.441% / 0.405%
   * - Flat IR, top at the partition pins, VDD / VSS
     - 0.269% / 0.244%
     - 0.274% / 0.249%
   * - Flat IR, inside the worst partition, VDD / VSS
     - 0.137% / 0.111%
     - 0.141% / 0.111%

The window raised the figures by 1% to 3% only. The top's run already
measured over 100,000 of its 114,000 cycles at line rate, and its power is
mostly the partitions' clock and sequential power, which hardly depends on
the traffic. A top-only power run before the partition's new figure
(``build/signoff/pw-top``, partitions at 30.8 mW) read 186.96 mW, so 0.6 mW
of the rise is the top's own window and the rest the partitions' 1 mW each.
The top's setup and hold slack did not move (+1.042 ns and +0.142 ns), since
the layout did not change.
