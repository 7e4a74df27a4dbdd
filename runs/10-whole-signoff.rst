Whole sign-off of both levels
=============================

The partition built from commit 37136fc (its RTL and flow have not changed
since) went through every check with the bench of commit 65af87a
(``build/signoff/fec_channel``). The top went through every check three
times: on the layout of commit be44671 (``top_full1``), of commit 8add78a
and of commit 09d53a7 (``build/signoff/lanier_fec``). Both levels were
recorded with ``--record`` into ``runs/signoff.csv``.

Partition
---------

::

    PASS  slack        60 of 60 items passed
    PASS  clocks       15 of 15 items passed
    PASS  electrical   28 of 28 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed, 1050 s
    OPEN  mutants      all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    figures: power_mw=30.803 setup_slack_ns=0.99729 hold_slack_ns=0.060549 ir_drop_pct=0.0304

Every check but mutants passed. A new bench check (a cut-through source
packet may start on egress only while every other channel is idle) caught
one more mutant. The other five change no output of the top in any of the
eleven runs, compared on every clock edge in a scratch build: a bank's
read-data register and an output-queue entry without reset, both read only
under a valid flag, bank 3 reading while idle (two mutants), and bank 3's
clock gate with its test pin inverted, which only keeps that clock running.
They stay open under ``fec_channel:mutants:all``. The run ended FAIL rather
than OPEN because the pending row of the record check was still listed
while the run recorded the figures.

Top
---

``top_full1`` found four faults. The crossing check traced the core reset
into the ``pclk`` domain to the reset synchronizer as well as to the
control-region stage, and both are now listed under that reset crossing.
Gate-level runs failed from random starts, where a reset derived inside the
design was already low at time 0 and the partitions' assertions sampled
unreset state at the first edge, and in the apb run, which compared
``scan_out`` with 0 on the stitched netlist; both were faults of the bench.
KLayout's DRC was killed by the system at 15.7 GB while the partition's run
went on beside it, so the top is now judged alone.

Joining the partition chains in the RTL made both equivalence checks pass
their macro-input items. With the partition chains at the head of each
chain, the top core reset synchronizer's output also drove a long chain
link, and global routing missed setup by 0.45 ns on its recovery paths;
the placement stage now repairs the chain links after stitching. Those
recovery paths still read -0.94 ns at placement with ideal clocks, and
the whole top has +1.28 ns of setup slack once the tree is built (flow
report). The project's floorplan check then found chains 0
to 7 running from one port into another chain's flops (734 elements, no
end), because the flow chose each chain's partition by column order; it now
follows the port's net to the partition pin. The run on that layout passed
DRC and LVS but failed antenna::

    FAIL  antenna      nets: 1 nets break an antenna rule: net61201 on Metal4 at
                       u_channel3/mbist_data (ratio 796.21, at most 200.00)

The router's own antenna check counts no gate area behind a partition's
pins and reported 0. Each partition input now gets a diode beside its pin
before global routing (464 diodes).

::

    PASS  antenna      1 of 1 items passed
    PASS  slack        69 of 69 items passed
    PASS  clocks       33 of 33 items passed
    PASS  power        5 of 5 items passed
          note: each fec_channel counts with the 30.8 mW of its own run
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed, 1712 s
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  levels       fec_channel: build/signoff/fec_channel/report.json says FAIL
    figures: power_mw=186.34 setup_slack_ns=1.0416 hold_slack_ns=0.14213 ir_drop_pct=0.166
    SIGNOFF OPEN lanier_fec (not signed off): 29 passed; open: levels

The top passed every check but levels, which waits for a passing run of
the partition. Its power counts each partition with the 30.8 mW of the
partition's own run, and its IR drop is fed at the five TopMetal2 taps of
each rail alone.

The project's own checks on the layout of commit 09d53a7 all passed: scan
shift through all nine chains, the floorplan and geometry checks, flat
timing in every mode and corner, and the flat IR run at 1.25 times each
level's sign-off power.

==============================  ============  ============  ===============
Flat IR at 1.25 x virus power   VDD           VSS           Limit
==============================  ============  ============  ===============
Worst drop, both levels         0.436%        0.400%        2.0%
Top, at the partition straps    0.269%        0.244%        1.375% (share)
Inside the worst partition      0.137%        0.111%        0.625% (share)
==============================  ============  ============  ===============

The maps of both rails are in ``doc/images/ir_vdd.png`` and
``doc/images/ir_vss.png`` (``make ir-maps``). The worst drop lies at the
clock feed of the strip on the column's east side, at the mouth of the
corridors, where the top's drop was also highest in the flow's own estimate.
The flat run gives every copy of the partition its own run's power, and
cells that a later repair renamed take the mean of their kind.

==========================  ============  ============  ============
Figure, top                 top_full1     8add78a       09d53a7
==========================  ============  ============  ============
Setup slack, slow           +1.037 ns     not read      +1.042 ns
Hold slack, fast            +0.143 ns     not read      +0.142 ns
Antenna nets                0             1             0
DRC                         not finished  0             0
Equivalence, macro inputs   pass          pass          pass
Gate-level runs             fail          pass          pass
==========================  ============  ============  ============

The run on commit 8add78a was stopped during mutants, after DRC and LVS, once
the antenna fault was known, so its timing figures were not read.

Clean rebuild
-------------

``make signoff`` in a clean clone of commit 7f77c59 rebuilt both levels
from the RTL, ran the command on each and then the project's checks, in 65
minutes on 15 cores::

    SIGNOFF OPEN fec_channel (not signed off): 28 passed; open: mutants
    SIGNOFF OPEN lanier_fec (not signed off): 30 passed; open: levels
    PASS  record       17 of 17 items passed
    scan: PASS, 9 chains
    flat ir: ok, VDD flat worst 0.436% (5.23 mV), limit 2.000%
    flat ir: PASS

Both levels' recorded figures were met again within 2%, and the flat IR run
gave the same drops as on the working build.
