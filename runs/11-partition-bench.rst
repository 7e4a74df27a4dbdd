Partition bench
===============

The partition's sign-off used to run the top's bench with the partition
standing as ``dut.u_channel0``. It now runs a bench of its own,
``fec_channel_tb``, which drives the partition alone through its ports and
compares every output in every cycle with a model written from Lanier-FEC
interfaces, section "Partition fec_channel". The testbench notes describe it
in their section "Partition testbench". The FIFO's SRAM left the partition's
macro list, the bench's ``instance`` went, and the power check now takes the
window that the ``workload`` run prints.

Both runs below used commit e69e033. ``build/signoff/pbench`` ran design,
bench, coverage and mutants, and ``build/signoff/pbench-gates`` ran the
gate-level runs on the existing netlists in ``build/fec_channel``::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 15 s
    PASS  coverage     3 of 3 items passed, 17 s
    FAIL  mutants      2 of 3 items passed, 136 s
            fail pending/all: nothing fails under the pending row fec_channel:mutants:all: remove the row
    figures: bench_sustained_start_ns=1.0259e+05 bench_sustained_end_ns=9.5359e+05 bench_channel_mbps=1500 bench_first_word_cycles=2

    PASS  gatesim      24 of 24 items passed, 52 s

Both draws now pass their bars (``all`` 26 of 30 caught, 86.7%, ``control``
18 of 20, 90%). The mutants group fails only because the pending row for the
partition's mutants is still listed and nothing fails under it any more.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Top's bench (record 10, ``build/signoff/fec_channel``)
     - Partition bench (``build/signoff/pbench``)
   * - Runs, simulation time of all runs
     - 11, 11.1 s
     - 12, 4.7 s
   * - Lines covered
     - 99.01% (703 of 710)
     - 99.01% (703 of 710)
   * - Branches covered
     - 99.26% (267 of 269)
     - 99.26% (267 of 269)
   * - Mutants caught, ``all``
     - 25 of 30
     - 26 of 30
   * - Mutants caught, ``control``
     - 17 of 20
     - 18 of 20
   * - Gate-level items passed
     - 22 of 22
     - 24 of 24 (``build/signoff/pbench-gates``)
   * - Sustained window of the workload
     - 12,000 to 112,000 cycles of the top's run
     - 102,589 ns to 953,589 ns (100,000 cycles)

The lines and branches left out are the same two in both: the ``default``
arm of the coefficient generator's state machine and TinyMT32's all-zero
state after seeding.

The ``workload`` run offers 1,500 Mb/s of payload with k = 2 and takes
``out_tready`` from a model of the egress merge in which the other three
channels always have a packet. In the window ``out_tready`` was 0 in 45.2% of
the cycles, the merge passed this channel over 14 times for 181 grants, and
the channel accepted 1,500.0 Mb/s.

What the bench found
--------------------

The specification said nothing of the outputs between transfers, so their
values were read off the RTL in simulation and written into the partition
section, each with a check in every cycle. Between packets ``out_tdata``,
``out_tkeep`` and ``out_tlast`` show the output queue entry that is used
next, which is 0 from a reset until the first beat. That check catches the
queue entry that loses its reset, which the top's bench missed.

Two statements of the memory-test port did not match the RTL. A command
presented in the cycle in which the BIST port is selected or released, or in
the four cycles after it, is ignored by the collars, where the text allowed
commands from the fourth cycle after a change. The March controller of the
top waits longer, so the top never met this. A beat accepted as a memory test
through the BIST port ends waits until the sixth cycle after ``mbist_en``
falls, and then still goes straight to the output register. Both are now in
the partition section, and the bench models them.

Two faults of the bench itself were fixed on the way. The simulator
evaluated a test of a class handle wrongly when it shared an expression with
other terms, so every such test now sits in a function of its own. A reset
asserted exactly at a rising edge raced the sampling of the outputs, so the
bench now asserts it away from the edge.

The bench fails on a bad model
------------------------------

Two scratch copies of the model, not committed, were built beside the
partition with the sign-off's Verilator options and run with
``+test=latency``. With each repair key two above the last::

    ERROR [    5673.3 ns, cycle 667] repair FSS 0 NSS 4 key 2 beat 0: out_tdata 7d6410b11b5800f8, out_tkeep ff, out_tlast 0, expected 0000000000000000, ff, 0
    ERROR [    5673.3 ns, cycle 667] repair FSS 0 NSS 4 key 2 beat 0: out_tuser 00100000400000001, expected 00100000800000001

With bit 2 of the reset value of ``out_tuser`` at 0::

    ERROR [      14.1 ns, cycle 2] out_tuser 000000003fffffffc in reset

Both runs ended with ``BENCH FAIL`` and exit status 1.

Survivors
---------

Four mutants of the ``all`` draw survive, and two of the ``control`` draw.
Scratch copies of the RTL carried each of the four ``all`` changes in all
four banks, which is stronger than the mutant. The bench was extended to
print every output of the partition in every cycle, and the twelve runs were
compared with the unchanged design. All 48 comparisons were identical, cycle
by cycle (from 7,826 cycles in ``latency`` to 360,031 in ``stalls``). The
same comparison shows a difference for the two mutants that the bench
catches (the ``packet_open`` flag of the input and the queue entry without
reset).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Why no port shows it
   * - 5: bank 1's read-data register loses its reset
     - The register loads the SRAM output in every cycle. Every reader (the
       output queue, the repair array and the BIST compare) takes it exactly
       three cycles after its own read, and no read is in flight across a
       reset, so its value during and right after a reset is never used.
   * - 11: bank 3's clock gate with its test pin inverted
     - The SRAM clock runs in every cycle outside scan test. The SRAM model
       does nothing at an edge without an enable, and with ``test_mode`` at
       1 both SRAM enables are held at 0.
   * - 13 and 23: bank 3 reads while no read is asked for
     - A read changes no stored word. Its data reaches the bank's register
       three cycles later, after every real read has been taken, and in the
       memory test the SRAM takes its BIST pins or the collar's request
       instead.
   * - 99 (``control``): ``table_stored`` stuck at 0 in ``bypass_match``
     - The term is read only for a word after the first, whose slot is the
       one being written, and the first write of a packet clears the slot's
       stored flag.
   * - 107 (``control``): ``group_count != 0`` stuck at 1 in ``packet_kth``
     - The group size is 2 to 10 after reset, so a count equal to the size
       less one is never 0.

Not run
-------

Only the function checks and the gate-level runs were run. Power and
activity were not: the partition's 30.8 mW of record 10 came from the top's
workload and has to be measured again with this one. ``out_bytes`` is checked
exactly while ``out_stored`` is 0 only in the cycle after a stored packet and
while the partition is idle. While an ADU is being written it is checked
against the length accepted so far, because the cycle in which each word
reaches the window does not show at the ports.
