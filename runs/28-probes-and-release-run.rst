Release 1.4: stall limit text, crossing probes as a check, the top's release run again
=====================================================================================

This record changes no RTL and no layout. The partition is release 1.3's
(DEF 6be180aa..., stream 347a9be0...), whose sign-off of record 26 stands,
and the top is record 27's (DEF f0f585f1..., filled stream cdd1861a...). It
corrects one rule of the interface text, makes the crossing probes and the
four-state check's bad input into listed checks, gives the top's sign-off
three planted faults, compares the top's surviving mutants run by run, and
runs the top's sign-off with the release bars again on the mended goal of
record 27. All runs are in the working build on this machine but the
continuous integration runs and one rebuild in a clean clone.

Stall limit written during a stall
----------------------------------

Lanier-FEC interfaces, Configuration transfer, says that the stall limit
applies from the cycle in which it reaches the core, also within a packet.
The framer compares its 16-bit stall count with the limit for equality
(``stall_count == stall_limit`` in ``ingress_framer.sv``), so a limit that
arrives while the count is already above it is met only after the count
wraps. That packet then ends after more than the limit plus 65,536 cycles of
stall, and if the mapper resumes first it leaves whole, with ``eg_tuser`` 0
and no count in ``CH_ERROR_COUNT``. Nothing is lost, and the packet of a
mapper that stays stuck still ends. The text, section Packets ended early,
now says so (commit 25e893b). The RTL is unchanged.

Crossing probes as a check
--------------------------

Record 26 left the read snapshot's and the counter select's stability under
reset to the crossing probes of ``tb/lanier_fec_tb_probes.sv``, which were
built in by hand. Commit 76b9046 adds ``make crossing-probes``: the top
bench's ``+test=disable,crossings,bist_status`` run on release 1.4's sources
with the probes bound in, judged by ``scripts/probe_verdict.py``, which asks
for the bench's pass, all five probes, some capture edges and no violation::

    crossing probes: PASS, 5 probes checked 1379 capture edges, 0 violations

``make crossing-probes-fails`` puts back one reset at a time
(``tests/cases/probes_*.patch``) and asks that the probe named in the patch
report it::

    crossing probes: probes_select_reset, rtl/cfg_sync.sv, expecting u_select_probe
    crossing probes: bad input failed as it should, 5 violations, u_select_probe reported at lanier_fec_tb.dut.u_cfg_sync.u_select_probe
    crossing probes: probes_snapshot_reset, rtl/cfg_sync.sv, expecting u_snapshot_probe
    crossing probes: bad input failed as it should, 8 violations, u_snapshot_probe reported at lanier_fec_tb.dut.u_cfg_sync.u_snapshot_probe

The same two changes, run by hand with the bench alone (no probe file),
ended ``BENCH PASS`` with "no probes in this build, held data checked at the
ports only", so these runs are the only ones that see them. Each run takes
under a minute on 4 threads.

The four-state check's bad input, ``tests/cases/xprop_unreset_pslverr.patch``
(``pslverr`` without its reset), had only been run by hand. ``make
xprop-fails`` applies it to a copy of ``apb_regs.sv`` and asks that all three
seeds fail; they did (``xprop: FAIL, 2 unknown control outputs``). The three
targets join ``make release14-checks`` and the test command.

Planted faults
--------------

The top's sign-off configuration listed no ``[[fault]]``, so its ``faults``
check had nothing to judge. Commit 52ffd3c lists the three bad inputs above:
each is planted in a copy of the project, and ``make crossing-probes`` or
``make xprop``, which pass on the clean copy, must fail and print the
reporting probe or the four-state failure. A run of that check alone
(``--only faults -j 4 --out build/signoff/r14-faults``) passed::

    PASS  faults       3 of 3 items passed, 105 s
        note: the project is over 3 GB, so its copies lack 427 built files of over 1 MB; a fault's needs = [paths] adds some

Survivors of the top's bench
----------------------------

Records 26 and 27 left four ``all`` survivors and one ``control`` survivor
on release 1.4's RTL, placed by reading the RTL only. Each was put into a
scratch copy of release 1.4's sources (a scratch parameter, or a ``force``
on the one instance's net) and run through all twelve runs of the bench with
the simulator on 4 threads, with a monitor bound into ``lanier_fec`` that
logs every change of each of its 15 output ports with its time. Each trace
was compared with the unchanged RTL's by its MD5 sum; the unchanged RTL gave
the same twelve sums twice. As a control, channel 2 bank 3's failure flag
forced to 1 changed the traces of ``mbist`` (first at ``tdo``) and of
``disable,crossings,bist_status`` (``apb_prdata`` at 152,633 ns), and failed
both.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change as applied
     - Finding
   * - 13, all
     - The bank controller's compare of ``state`` with ``MARCH`` that sets
       ``mbist_valid`` reads bit 1 as 0.
     - Its ``mbist_valid`` never rises, over 3,227 to 84,536 cycles in
       ``MARCH`` in the three runs that start the BIST. Traces equal in 12
       of 12 runs.
   * - 17, all
     - Channel 2 bank 3's collar is always quiet.
     - The bank gets no BIST operation in those three runs. Traces equal in
       12 of 12.
   * - 24, all
     - Bit 3 of the status synchronizer to ``tck`` held at 0.
     - The bit (channel 0 bank 3's failure flag) is 0 at every ``tck``
       edge of every run, so the change never acts. Traces equal in 12 of
       12.
   * - 28, all
     - FIFO slice 3's BIST enable loads while the collar still counts its
       settle cycles.
     - The enable switches early 6 to 30 times in the three BIST runs,
       inside the collar's quiet window. Traces equal in 12 of 12.
   * - 108, control
     - Channel 1 bank 0 never asks for the BIST port.
     - As for 17, for that bank. Traces equal in 12 of 12.

Every mutant run ended ``BENCH PASS``. Four changes act inside the design
and the fifth has nothing to act on, but none reaches a port, since the
bench's SRAM models never fail and a bank that the BIST skips reports the
same pass as one that it tests. A better test needs a failing SRAM, which a
bench run through the ports with the kit's models cannot bring; the
project's ``make bist-tap-fault`` plants a stuck bit in the final netlists,
outside the sign-off's mutation count. Each change was written from the
sign-off command's description of the mutant, not taken from its netlist.

The top's sign-off
------------------

``signoff run signoff/lanier_fec_release14.toml -j 8 --release`` at commit
52ffd3c, on record 27's layout, from 00:50 to 03:40 (10,216 s). A first try
from 00:07, at commit 25e893b, was stopped after 43 minutes so that the run
would hold the planted faults; release 1.4's sources were made again first,
which changed only the bench notes. The run ended with exit status 1::

    PASS  frozen       8 of 8 items passed, 321 s
    PASS  equiv        6 of 6 items passed, 1062 s
    PASS  bench        17 of 17 items passed, 1792 s
    PASS  coverage     3 of 3 items passed, 2512 s
    PASS  electrical   28 of 28 items passed, 2534 s
    PASS  slack        69 of 69 items passed, 2554 s
    PASS  lvs          11 of 11 items passed, 2906 s
    PASS  gatesim      24 of 24 items passed, 3097 s
    PASS  clocks       33 of 33 items passed, 3220 s
    PASS  power        5 of 5 items passed, 3281 s
    PASS  mutants      2 of 2 items passed, 3870 s
    FAIL  drc          3 of 9 items passed, 4972 s
        fail rule/AFil.g2: 6 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' ... [open: tool: ...]
        fail rule/M1Fil.h ... rule/M5Fil.h: 6 each ... [open: tool: ...]
    PASS  ir           2 of 2 items passed, 5131 s
    PASS  routing      6 of 6 items passed, 10127 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       3 of 3 items passed, 88 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL lanier_fec_release14 (not signed off): 32 passed; failed: drc; not applicable: rebuilt

The DRC was tried again, as the 'tool:' rows ask, and fails as before on the
six density windows of each rule that overlap the notch and on nothing
else, at the same six places. Under the release bars an open row fails, so
the verdict is FAIL on those rows alone. Every other check passed, ``goals``
with ``cells_moved`` at 4 of at most 4 and ``faults`` with all three planted
faults caught. The figures equal record 27's: setup +1.524 ns at slow, hold
+0.129 ns at fast, 192.67 mW, 6,202,830 um of wire, 65,964 timed endpoints,
coverage 99.2% of lines and 99.1% of branches, and the same five survivors
(26 of 30 ``all`` and 19 of 20 ``control`` caught). ``record`` compared all
19 figures with the rows of record 26 and passed.

The project's checks
--------------------

Once the run had ended, ``make release14`` (27 s) collected the hand-off
again for the new commit, and rebuilt nothing else; the top's DEF and stream
kept their sums. ``make release14-checks THREADS=8`` then ran from 03:41 to
03:58 (1,030 s) on the power table of this run and ended with status 0. Its
figures equal record 27's::

    spef compare: lanier_fec_slow: PASS                      (and every level and corner)
    coupling check: no input of a block is flagged in /work/main/build/release14/lanier_fec
    notch density: PASS, 0 of 84 window layers outside their limits, 14 windows judged
    flat: ok, insertion 3.572 ns, limit 5.1                  (slow)
    flat: ok, skew 0.538 ns, limit 0.7                       (slow)
    flat ir: ok, VDD flat worst 0.569% (6.83 mV), limit 2.000%
    flat ir: ok, VSS flat worst 0.564% (6.76 mV), limit 2.000%
    ir hotspots: PASS, no hot spot
    flat: ok, setup slack 0.976 ns                           (fill as grounded metal, slow)
    flat: ok, hold slack 0.079 ns                            (fill as grounded metal, fast)
    xprop: bad input failed as it should in seed 3
    crossing probes: PASS, 5 probes checked 1379 capture edges, 0 violations

Every failing run failed as it should, the LEF, SPEF, coupling, density,
flat timing and BIST ones as in record 27 and the new ones as above.

Rebuild in a clean clone
------------------------

``make THREADS=8`` in a clean clone of commit 52ffd3c, with an empty build
folder, from 01:16 beside the top's sign-off, ended with status 0 after
5,610 s. For 47 minutes of that (01:27 to 02:14) it was stopped, since its
fill step and the sign-off's DRC together had used all 47 GB of memory and
20 GB of swap. Every layout came out byte for byte equal to the working
build's:

==================================  ====================
File                                SHA-256 (first 16)
==================================  ====================
Partition 1.3, ``6_final.def``      6be180aab3a5912f
Partition 1.3, ``6_final.gds``      347a9be0125d12f2
Top 1.3, ``6_final.def``            af4789c7722cafe1
Top 1.3, ``6_final.gds``            b5f7f924c40c3933
Top 1.4, ``6_final.def``            f0f585f180f7bcea
Top 1.4, ``6_final.gds``            cdd1861ae1cdc400
Top 1.4, ``6_final.v``              54c90f6f1fbd07c0
==================================  ====================

So did release 1.2's partition and release 1.1's top DEF. The hand-off's
files are equal too, but for the date line of each SPEF and the manifest,
which names the commit.

Continuous integration
----------------------

``.ci/run`` in a clean clone of commit 952487a, with ``HOME`` set by the
script, beside the first try of the run above and the survivors' runs,
passed in 1,657 s, with the new targets::

    xprop: bad input failed as it should in seed 1
    crossing probes: PASS, 5 probes checked 1379 capture edges, 0 violations
    crossing probes: bad input failed as it should, 8 violations, u_snapshot_probe reported at lanier_fec_tb.dut.u_cfg_sync.u_snapshot_probe
    ci: passed in 1657 s

``.ci/run`` passed again in a clean clone of commit 52ffd3c, which adds the
planted faults, in 1,562 s beside the top's sign-off.

Not run
-------

- ``make drc-extra`` on release 1.4's top: it needs the machine alone for
  five to six hours.
- A clean clone's ``make signoff SIGNOFF_FLAGS=--release``. The clean
  clone rebuilt the layouts that the sign-off judges (above), but its
  sign-off ran in the working build.
