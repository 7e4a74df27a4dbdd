Tape-out ECO of release 1.3
===========================

Release 1.3 is an ECO on release 1.2's routed layouts (Lanier-FEC plan,
Release 1.3 as a tape-out ECO): the SRAM inputs that the layout flow flagged
against switching neighbours, decap cells for Activ density, density fill,
and the extraction of record 20. Layout runs used 8 threads.

Start
-----

``make`` rebuilt releases 1.1 and 1.2, and ``make start-checksums`` found
their DEFs equal to records 17 and 19 (``runs/start.sha256``). The
partition's tape-out stage, without the decap swap, wrote release 1.2's DEF
again byte for byte (6835fe3b...).

SRAM inputs
-----------

The router's analysis on release 1.2's top flagged 30 address inputs of the
four FIFO SRAMs, from ``g_slice[2]``'s ``B_ADDR[2]`` at 0.484 ns down to
``g_slice[0]``'s ``A_ADDR[4]`` at 0.364 ns, against its aim of 0.357 ns. The
31st input, ``g_slice[2]``'s ``B_ADDR[0]``, stood at 0.357 ns. Every one is
driven by an ``sg13g2_o21ai_1`` about 10 um away over 12 to 57 um of Metal1
to Metal3:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figure
     - Range over the 30 nets
   * - Wire / pin / coupled capacitance
     - 1.8 to 8.0 fF / 5.9 to 13.0 fF / 0 to 3.1 fF
   * - Edge at the driver's A1 input
     - 0.53 to 1.18 ns, over address nets of 0.4 to 2 mm from ``inv_2``,
       ``buf_1`` or ``buf_2``
   * - Largest single aggressor
     - 1.78 fF (``net59738`` on ``g_slice[1]``'s ``A_ADDR[3]``), most under
       0.6 fF

The slow edges are the drivers' own. Two tries with double spacing (a
non-default rule, the nets rerouted) showed it. On the 30 victims none came
under the aim, and the count rose to 32. On the 18 address nets behind them,
7 inputs came under the aim, 23 stayed over, and nets driven by ``buf_1``
were rerouted longer and got worse. The stage therefore buffers each input
beside its pin: ``g_slice[1]``'s ``B_ADDR[7]`` takes the spare
``spare_g38_buf_0`` 112 um away, the only spare buffer within 120 um of a
flagged pin, and the other 29 take a new ``sg13g2_buf_2``. The stage then
routed 61 nets incrementally in about 20 s, clean (0 routing, placement and
antenna violations). On the stage's own extraction the 30 pins read 0.075
to 0.147 ns at slow.

The analysis gives a warning once a session, so a second run in the same
session proves nothing. ``flow/coupling_check.tcl`` runs it in a session of
its own on the saved database::

    coupling check: no input of a block is flagged in .../build/tapeout/lanier_fec

and ``make coupling-check-fails`` sees the same check fail on release 1.2's
top (``coupling: 30 inputs of blocks are flagged``). The analysis still
warns that neighbours could flip 7 nets ahead of set or reset pins
(``net58505`` by 0.77 of the supply), as in releases 1.1 and 1.2; that was
left as it is.

Sign-off of the repaired top on the new partition views (``--only
slack,electrical,clocks,frozen``)::

    PASS  frozen       7 of 7 items passed, 109 s
    PASS  electrical   28 of 28 items passed, 187 s
    PASS  slack        69 of 69 items passed, 188 s
    PASS  clocks       33 of 33 items passed, 436 s
    figures: period_ns=8.51 setup_slack_ns=0.97402 hold_slack_ns=0.16064

Frozen figures of the top: 29 cells added, 0 removed, 0 resized, 0 moved, 78
nets rerouted. With ``netlist`` and ``base_layers`` kept too, the frozen
check failed on those two (34 and 112 changes), as it must with new cells.

Activ and decap cells
---------------------

With the partition's free area filled, its Activ density was 33.76%
against the kit's global minimum of 35% (``AFil.g``). The rows, fill cells
included, cover 65% of the die at 33.4% Activ, the SRAMs 30% at 35.1%, and
no Activ fill may lie over a cell, which leaves 0.103 mm2 (5.1% of the die)
for it. The tape-out stage swaps each ``sg13g2_fill_4`` for an
``sg13g2_decap_4`` and each ``sg13g2_fill_8`` for two, of the same width,
which hold 3.54 um2 of Activ for 2.49 in a fill cell of four sites:

.. code-block:: text

    tapeout: 58032 fill cells swapped for decap cells
    tapeout: 0 routing violations after the swap, 0 swaps taken back
    tapeout: 0 cells added, 0 removed, 0 resized, 0 moved, fill aside

Activ rose to 38.59% (kit's density deck on the filled partition). Sign-off
frozen: 0 cells added, removed, resized or moved and 0 nets rerouted; with
``base_layers`` kept too it failed (168,083 changes, every swapped cell).

Fill
----

The kit's filler fills only inside a seal ring (the holes of layer 39/0),
and a block has none, so ``flow/fill.py`` gives the kit a temporary frame
around each piece of the die and draws the keep-outs on the nofill layers:
cell outlines on Activ and GatPoly, each SRAM's and partition's footprint on
every layer that it draws, 1.2 um from the die edge (3.1 um on the top
metals). Cut into 250 um tiles, the kit's part took about 25 s on the
partition, against 7 min 52 s in one piece.

The kit's metal pattern (3.5 to 4 um squares on a 5 to 6 um grid) left the
partition at 21 to 27% on Metal1 to Metal5 against the 35% minimum, and
topping it up reached only 29 to 35%, since its gaps are too narrow. Own
squares and strips of 1 to 4.4 um replace its metal step. The top's
first filled stream failed ``M1Fil.k`` to ``M5Fil.k``: six 800 um windows at
x 2,800 to 3,915 um and y 3,600 to 5,080 um read 75.7 to 76.1% against the
75% maximum. They lay over the notch, which that fill had taken from the
die's box and filled; the fill now keeps inside the top's L, and keeps the
partitions clear as it does the SRAMs.

TopMetal2 over each partition belongs to the top's supply straps (67% of the
partition's area, 10.5 um gaps, too narrow for the 5 um minimum fill and its
3 um spacing), so the partition leaves that layer empty and its own run
fails ``TM2.c`` (0% against 25%). ``signoff/pending`` lists it as a 'tool:'
row, and ``make partition-density`` holds TopMetal2 over each placed
partition at the top within 25 to 70%.

Density of the filled streams, from the sign-off runs' density decks: the
partition's of record 21, the top's of the release run of commit d7c00cf,
before the top had decap cells (record 22 gives the top's after):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Rule
     - Partition before fill
     - Partition filled
     - Top filled, no decap
   * - Activ
     - 35 to 55%
     - 32.20%
     - 38.59%
     - 31.05%
   * - Metal1
     - 35 to 60%
     - 26.13%
     - 42.59%
     - 37.13%
   * - Metal2
     - 35 to 60%
     - 15.44%
     - 38.37%
     - 40.50%
   * - Metal3
     - 35 to 60%
     - 18.19%
     - 38.72%
     - 40.82%
   * - Metal4
     - 35 to 60%
     - 19.05%
     - 42.28%
     - 41.08%
   * - Metal5
     - 35 to 60%
     - 14.93%
     - 44.22%
     - 45.02%
   * - TopMetal1
     - 25 to 70%
     - 58.63%
     - 59.09%
     - 38.79%
   * - TopMetal2
     - 25 to 70%
     - 0.00%
     - 0.00%
     - 58.56%

Failed or not checked
---------------------

The coupling analysis is the router's estimate; sign-off has no noise check,
and coupling delay on timing paths is not analysed. The seven nets ahead of
set or reset pins are not repaired. The 0.7 factor of the analysis's aim is
taken from the figures that its warning prints, not from its documentation.
