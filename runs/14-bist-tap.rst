Memory BIST through the TAP on the final netlists
=================================================

The memory BIST was run from the JTAG TAP alone on the final netlists of
both levels, with the testbench of ``tests/bist_tap``: once clean and three
times with one read data bit of one SRAM held at 0. The runs were made in a
work tree at commit 6ed3659e50e863747ac9c9d0103390f0ae6cbafe, with the
testbench as committed with this record, on these netlists, which are not
under version control:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Netlist
     - SHA-256
   * - ``lanier_fec/6_final.v``
     - 0fa1c66a37a6a86157568c47515f96b16b91518232e829006c180c6245eeaac2
   * - ``fec_channel/6_final.v``
     - dcef428d9f63c93cd98d7d2138a48bcb5591d5bea780b03c61e4c48b04b62905

The runs below were made with the text of the Makefile's ``bist-tap`` and
``bist-tap-fault`` rules in a make include beside the Makefile, before the
rules moved into the Makefile unchanged. They now run as ``make bist-tap``
and ``make bist-tap-fault``, and both are part of ``make checks``:

.. code-block:: sh

   make -f Makefile -f bist_tap.mk bist-tap
   make -f Makefile -f bist_tap.mk bist-tap-fault

Each run simulates 171.8 us with 4 threads. Wall times are those of the
rules' own report, and of ``time`` around each make call.

.. list-table::
   :header-rows: 1
   :widths: 24 30 11 11 10 8 6

   * - Run
     - Fault
     - Run 1 flags
     - Run 2 flags
     - Traffic
     - Result
     - Wall
   * - clean
     - none
     - 00000
     - 00000
     - 24 of 24
     - PASS
     - 4 s
   * - stuck_9_17
     - channel 2 bank 1, bit 17
     - 00200
     - 00200
     - 24 of 24
     - PASS
     - 5 s
   * - stuck_18_5
     - FIFO slice 2, bit 5
     - 40000
     - 40000
     - 24 of 24
     - PASS
     - 4 s
   * - stuck_9_17_functional
     - channel 2 bank 1, bit 17, in the functional port pass only
     - 00000
     - 00200
     - 24 of 24
     - PASS
     - 5 s

The make calls took 4.9 s for the clean run and 15.4 s for the three fault
runs. Run 1 is the BIST port pass alone (MBIST_CTRL 01) and run 2 both
passes (MBIST_CTRL 11). The flags are bits 19 to 0 of MBIST_STATUS, so
00200 is channel 2 bank 1 and 40000 is FIFO slice 2. Traffic counts the
packets checked on ``eg_*``: four source and two repair packets on each
channel.

Clean run, from ``build/checks/bist_tap/clean.log``:

.. code-block:: text

   [    4361.9 ns] bist_tap: IDCODE 14c46fff
   [    8161.9 ns] bist_tap: MBIST_STATUS before the first run 000000
   [   58461.9 ns] bist_tap: run 1, BIST port pass: done between 5100 and 5429 cycles after Update-DR, 17 status scans, MBIST_STATUS 600000
   [   58461.9 ns] bist_tap: run 1, BIST port pass: pass bit 1, failing SRAMs 00000
   [   58461.9 ns] bist_tap: run 1   flag  0  channel 0 bank 0   ok
   ...
   [   58461.9 ns] bist_tap: run 1   flag 19  FIFO slice 3       ok
   [  153561.9 ns] bist_tap: run 2, BIST port and functional port passes: done between 10364 and 10693 cycles after Update-DR, 33 status scans, MBIST_STATUS 600000
   [  153561.9 ns] bist_tap: run 2, BIST port and functional port passes: pass bit 1, failing SRAMs 00000
   [  153561.9 ns] bist_tap: run 2   flag  9  channel 2 bank 1   ok
   ...
   [  164210.3 ns] bist_tap: egress: channel 2 source 3, 637 bytes, sequence 3, ESI 3, 0 payload bytes wrong
   [  167410.1 ns] bist_tap: egress: channel 2 repair 1, 1508 bytes, NSS 4, FSS_ESI 0
   [  171634.1 ns] bist_tap: traffic: 24 packets left on eg_*
   [  171834.1 ns] bist_tap: BIST_FAIL read through APB: 00000
   [  171834.1 ns] bist_tap: PASS

All 20 flags read ok in both runs. Both runs ended inside their limits
(5,200 and 10,400 core cycles after the drain, with 100 cycles allowed for
the synchronizers). The last busy status was captured 5,100 and 10,364
cycles after Update-DR.

Channel 2 bank 1, bit 17 stuck at 0 from time 0:

.. code-block:: text

   [   58461.9 ns] bist_tap: run 1, BIST port pass: done between 5100 and 5429 cycles after Update-DR, 17 status scans, MBIST_STATUS 200200
   [   58461.9 ns] bist_tap: run 1, BIST port pass: pass bit 0, failing SRAMs 00200
   [   58461.9 ns] bist_tap: run 1   flag  9  channel 2 bank 1   FAIL
   [  153561.9 ns] bist_tap: run 2, BIST port and functional port passes: pass bit 0, failing SRAMs 00200
   [  153561.9 ns] bist_tap: run 2   flag  9  channel 2 bank 1   FAIL
   [  171834.1 ns] bist_tap: BIST_FAIL read through APB: 00200

FIFO slice 2, bit 5 stuck at 0:

.. code-block:: text

   [   58461.9 ns] bist_tap: run 1, BIST port pass: pass bit 0, failing SRAMs 40000
   [   58461.9 ns] bist_tap: run 1   flag 18  FIFO slice 2       FAIL
   [  153561.9 ns] bist_tap: run 2, BIST port and functional port passes: pass bit 0, failing SRAMs 40000
   [  153561.9 ns] bist_tap: run 2   flag 18  FIFO slice 2       FAIL

Channel 2 bank 1, bit 17 stuck only once the bank's BIST enable had fallen
in run 2, so that the functional port pass alone could find it:

.. code-block:: text

   [   58461.9 ns] bist_tap: run 1, BIST port pass: pass bit 1, failing SRAMs 00000
   [  104031.9 ns] bist_tap: fault: BIST port pass of run 2 over, bit now stuck
   [  153561.9 ns] bist_tap: run 2, BIST port and functional port passes: pass bit 0, failing SRAMs 00200
   [  153561.9 ns] bist_tap: run 2   flag  9  channel 2 bank 1   FAIL

In every fault run the status named exactly the SRAM held stuck and no
other, and the 19 other flags read ok.

Bad inputs
----------

The test was seen to fail on four bad inputs, each run once before the
runs above:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Arguments after ``make -f Makefile -f bist_tap.mk``
     - Outcome
   * - ``bist-tap-fault BIST_TAP_FAULTS=9:17 BIST_TAP_ARGS=+expect_memory=5``
     - FAIL, 5 errors: channel 1 bank 1 flag 0 and channel 2 bank 1 flag 1
       in both runs, ``BIST_FAIL`` 00000200 against 00000020
   * - ``bist-tap BIST_TAP_ARGS=+expect_memory=9``
     - FAIL, 5 errors: pass bit 1 and channel 2 bank 1 flag 0 in both runs,
       ``BIST_FAIL`` 00000000 against 00000200
   * - ``bist-tap-fault BIST_TAP_FAULTS=9:17 BIST_TAP_ARGS=+keep_fault``
     - FAIL, 2 errors: channel 2 source 2 with 28 and source 3 with 38
       wrong payload bytes
   * - ``bist-tap BIST_TAP_NETLISTS=build/none/6_final.v``
     - Fails before the simulator starts, because the netlist is missing

Each failing run printed ``bist-tap: no PASS line in ...`` and make stopped
with an error. With ``+keep_fault`` the stuck bit stays during the traffic.
Only ESI 2 and 3 of channel 2 are wrong, because slots 2 and 3 of the window
are held in bank 1.

Cause and fix
-------------

The first runs read the SRAM models' timing view. Their 1 ns setup and hold
checks fired on the same-tick edges of the netlist without delays (3,689
warnings in one run), with the same flags and result. The rule now defines
``FUNCTIONAL`` in a header ahead of every file, which selects the models'
view without timing checks, and the logs carry no warning but the
partition netlist's missing time unit.

Not checked
-----------

The netlists ran without delays, so timing was not checked here. The
faults hold a read data output bit, which acts on every address at once.
Single-cell and coupling faults were not tried. The repair symbols were
checked for length and header only.
