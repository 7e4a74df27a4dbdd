=============
Design review
=============

The plan was reviewed before any design work, against the statement of work
alone. Concrete cases were worked through it and its budgets recomputed, and
only faults that could be shown with a failing case were kept (R1 to R11). A
second review of the revised plan found five more cases (S1 to S5). The
Lanier-FEC plan includes every fix below. The last column says where each
covering run stands.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 26 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Each egress queue (64 words) is smaller than any full packet (93 to
       95 words), so no packet is ever complete in its queue. Starting a
       packet on its first word can hold ``eg_*`` for a whole trickling
       packet (about 922 cycles). The budget used the 15 Gb/s width of
       ``eg_*``, but the MAC drains 10 Gb/s, which the virus loads to about
       95%. At 16 lanes each repair holds the egress about 100 cycles past
       its line time.
     - High
     - The window is the store, and partitions forward stored packets at one
       word a cycle. A stored source packet is eligible at half its words, a
       repair at a full queue or its last word, and a first-word start only
       when every other channel is idle. Budget against 10 Gb/s with 66
       bytes of overhead per packet. ``LANES`` = 32.
     - ``test=workload`` (``channel_mbps`` at least 1,485, sink at 10 Gb/s),
       ``test=contention`` (cut-through, then contention). Passes on the RTL.
   * - R2
     - The symbol was not the ADUI of RFC 8681: flow ID and length add 3
       bytes and the RTP header belongs to the ADU, so a 1,472-byte packet
       needs 1,487 bytes, more than the planned 1,472. A short packet in a
       slot that held a long one left stale words in the next repair.
     - High
     - ADU is the RTP packet, E = 1,488 bytes (186 words). Each slot keeps its
       length, and the lanes see zero past the end and in unkept bytes.
     - ``test=lengths`` (every length class, the model recovers an erased
       packet from each repair), ``test=contention`` (short after long in
       one slot). Passes on the RTL.
   * - R3
     - The Explicit Source FEC Payload ID was put in front of the payload,
       but RFC 6363 and RFC 8681 append it, so a receiver reads a wrong ESI
       and a wrong symbol.
     - High
     - Source packet is the ADU followed by the 4-byte ESI. The repair keeps
       its 8-byte Repair FEC Payload ID in front of the symbol.
     - Every run checks every egress byte against the model,
       ``test=lengths`` decodes. Passes on the RTL.
   * - R4
     - A 2,100-byte packet writes past its symbol into a slot still in the
       window, and a missing ``tlast`` holds the egress for good, which
       stops all four channels within about 630 cycles.
     - High
     - Truncate at 1,472 payload bytes, end a packet stalled past a
       programmable limit, drop the input up to ``tlast``, flag both on
       ``eg_tuser``.
     - ``test=errors`` (over-long and stalled packets on one channel while
       the others keep their throughput). Passes on the RTL.
   * - R5
     - The top had no vertical power layer of its own, so its rails were
       left unconnected and the south taps reached the egress corner only
       through the partitions' grids, which breaks the IR split.
     - High
     - TopMetal1 straps of the top in the strip, the band and the region
       below the notch, with tracks kept for them, a ring joining the taps,
       and a flat IR run.
     - Signoff grid/ir at the top, own flat IR run. Open: the top misses its share by an estimate, and the flat run is not written.
   * - R6
     - The die was a rectangle with a blockage. The egress pins on the notch
       edges would lie inside the die, the hand-off outline would cover the
       MAC, and utilization over the rectangle reads about 48%.
     - High
     - The die outline is the L polygon, with the fallback written down if
       the tools refuse it. Utilization is taken over the L.
     - CI floorplan check (outline, pin sides, utilization), hand-off LEF
       and GDS outline. The floorplan check passes in CI; the hand-off outline is not checked apart.
   * - R7
     - The TinyMT32 set-up (seed steps, pre-loop, redraws) cannot finish
       behind a one-beat last packet of a group.
     - Medium
     - Coefficients are drawn into registers from the first packet of the
       group, and the array starts on a ready flag.
     - ``test=short_groups`` (groups of one-beat packets at k = 2). Passes on the RTL.
   * - R8
     - DT or ratio written mid-group gives a header that disagrees with the
       coefficients, or skips repairs until a counter wraps. A core-only
       reset loses the configuration while the registers still show it, and
       an APB write during it hangs or is lost.
     - Medium
     - Ratio, DT and flow ID are taken once per group. The configuration is
       sent again when ``core_rst_n`` ends. Core-side APB accesses end with
       ``pslverr`` during a core reset.
     - ``test=resets`` (each reset alone in mid-traffic, an access in the
       first cycle after it, minimum length, random start),
       ``test=config``, ``test=apb``. Passes on the RTL.
   * - R9
     - A March through the BIST port alone leaves the banks' functional pins
       untested, and a BIST started mid-traffic leaves March data in windows
       and queues that are then sent.
     - Medium
     - A second March pass through the functional port. BIST starts only
       with the channels disabled and the egress drained, and its end clears
       windows and queues.
     - ``test=mbist`` (through the TAP, both passes, then traffic), also on
       the final netlist. Passes on the RTL and, through the partition, on its netlists.
   * - R10
     - TM2.bR applies when either line is wider than 5 um, and the top's
       straps along the notch run beside the MAC's grid.
     - Medium
     - The rule is applied when either line is wide, and the top's
       TopMetal2 stays 5 um inside the notch edges.
     - Own TopMetal2 spacing check, seen to fail on a bad input. Passes on the routed top; fails on its bad input.
   * - R11
     - The first-word latency came to 10 cycles, 12 with a registered
       grant, which leaves no margin.
     - Low
     - Bypass around the FIFO SRAM while a queue is empty (about 9 cycles).
     - ``test=latency`` (``first_word_cycles`` at most 12). Passes on the RTL.
   * - S1
     - With k = 2 and a full window, the repair over packets n - 7 to n is
       due but waits while other channels hold the egress. Packet n + 1
       arrives for the slot of n - 7, which was forwarded long ago and is
       not yet being read, so its words are replaced. The repair then mixes
       two packets under a header that names n - 7, and a receiver rebuilds
       a lost packet with wrong bytes and no error. With an idle egress the
       repair starts at once, so a single-channel test passes.
     - High
     - The word-by-word write hold applies from the moment the repair is
       due, not only while it reads.
     - ``test=contention`` (repair due while the egress is held). Passes on the RTL.
   * - S2
     - While a repair reads a window of long packets, the next packet is
       short. Its tlast sets the slot's length to the short value, so the
       repair reads the rest of the old packet as zero. The same packet
       starts the next group, which refills the only coefficient registers
       in mid-repair, and a DT change taken there reaches the old repair's
       header.
     - High
     - A repair set latches key, DT, flow IDs, NSS, FSS_ESI, slot lengths and
       coefficients when the repair becomes due. The next group's k-th
       packet holds its last beat until the set is free.
     - ``test=contention`` (short after long in one slot), ``test=config``
       (DT change at the next group), ``test=short_groups``. Passes on the RTL.
   * - S3
     - Two channels start 1,472-byte packets in the same cycle and both are
       forwarded cut-through. Neither may start on its first word, since the
       other has data queued. Each queue fills, and the waiting beat carries
       a stored flag of 0 that AXI4-Stream does not let it change. Both
       packets are later complete in their windows, but the merge never
       learns it, and the egress hangs. Starting at a full queue instead
       loses the load margin.
     - High
     - The partition gives ``out_stored``, ``out_bytes`` and ``out_idle``
       outside the handshake, and the merge uses them for eligibility.
     - ``test=contention`` (cut-through, then contention). Passes on the RTL.
   * - S4
     - A repair granted at a full queue needs 61 more words, 122 array
       cycles, against a line time of 142. Each ingress write steals a
       cycle, about 152 cycles at 1.5 Gb/s and 183 with a mapper backlog.
       Four late repairs lose about 164 cycles in 1,844 where the load
       leaves 84, the accepted rate falls to about 1,440 Mb/s, and the
       backlog stays. A workload without a backlog still passes.
     - High
     - Past symbol word 125, while its output has room, the repair array
       ranks above ingress writes. The held
       writes catch up in idle bank cycles.
     - ``test=workload`` (with mapper pauses that build a backlog),
       ``test=contention``. Passes on the RTL.
   * - S5
     - A core reset alone in mid-packet holds ``ing*_tready`` low, so the
       mapper keeps the current beat. After the reset the framer takes it
       as a first beat and sends the tail as a valid new packet, and a MAC
       that was not reset joins a part packet to the next one. Dropping
       input up to the first ``tlast`` would lose a good packet when the
       mapper was reset too.
     - Medium
     - The interface requires the mappers and the MAC's stream side to
       abandon their current packet whenever ``core_rst_n`` is asserted and
       to start again at a packet boundary.
     - ``test=resets`` (mid-traffic core reset, the bench's mappers and
       sink follow the rule, no fragment leaves). Passes on the RTL.

One finding of the first review was not taken. It read the locked cell count
of each level as the synthesis ceiling. The locked value is twice the
planned size, and the size check allows 1.5 times that, so the plan keeps
its estimate.

Findings during closure
=======================

The closure of both levels and the hand-off raised the cases below. Each one
changed a test, a figure or a view, except C6, which stands as a known limit
of the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 26 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The partition was tested only where it stands in the top. Its outputs
       reach the top's ports only under a valid handshake, so five mutants
       of the partition changed no top output, and its mutants stood at 25
       of 30 against a bar of 26.
     - Medium
     - The partition has a bench of its own. Lanier-FEC interfaces,
       section Outputs outside a transfer, gives every output's value in
       every cycle, and the bench checks it.
     - Partition sign-off: mutants 26 of 30 and 18 of 20, coverage 99.0% of
       lines and 99.3% of branches (records 11 and 12).
   * - C2
     - The memory-test port's text did not match the RTL. A failure shows
       in cycle t + 5 (t + 6 through the functional port), not by it, and
       the collars ignore commands in the cycle of a BIST-port switch and
       the four after it, where the text allowed commands from the fourth.
       The top's controller waits longer, so the top never met it.
     - Low
     - The specification states the RTL's timing, the settle window and the
       release of a beat accepted as a test ends.
     - Partition bench, ``test=mbist``, cycle-exact ``mbist_fail`` and
       ``in_tready`` checks.
   * - C3
     - Power was averaged over the whole workload run, warm-up and drain
       included, so the virus power and the IR figures read low.
     - Low
     - Both workload runs print the sustained window, and sign-off's power
       reads that window alone.
     - Sign-off power and IR of both levels, flat IR run (record 12):
       31.8 mW and 190.9 mW, 1% to 3% above the old figures.
   * - C4
     - The top's abstract obstructed every layer over its whole bounding
       box, notch included, so the MAC could not be routed in the notch
       from the hand-off LEF.
     - High
     - The obstructions are cut to the L after the abstract is written.
       The step fails when it finds no obstruction over the whole box.
     - ``make handoff``, the top's LEF.
   * - C5
     - Clock buffers midway between TopMetal1 strap pairs, and the strip's
       rail ends fed from one side, stood up to 2 mV over their
       surroundings on the flat IR map (nine hot spots).
     - Medium
     - Each clock-tree cell is set over a strap pair after the tree is
       built, the strip gets a VDD strap at its rail ends, and the band a
       second strap pair along the column.
     - ``make ir-hotspots`` on the final layout, record 13.
   * - C6
     - Each Liberty view is timed on the nominal extraction, while the
       sign-off and hand-off SPEF of each corner scale its capacitance.
       The fast view is therefore slightly optimistic for hold at the
       partition's outputs.
     - Low
     - None. The top's hold slack at the fast corner is +0.142 ns in
       sign-off. The flat timing run reads the partition's own netlist and
       parasitics, but also at the nominal extraction, so the effect was
       not measured.
     - Listed in the integration notes, section Known limits.

Findings of release 1.1
=======================

Release 1.1 set out to close three known limits of release 1.0: the Liberty
views and the flat timing on the nominal extraction, and the top's DRC on the
kit's main rules alone. The cases below are those limits and what the runs
for them showed. Each names the record in ``runs/`` that settles it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 26 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Each Liberty view was characterized on the nominal extraction (C6):
       the slow view saw less wire delay than the slow corner's RC, and the
       fast view more than the fast corner's, so the top and the chip read
       optimistic setup and hold at the partition's ports.
     - Medium
     - One extraction a corner, slow on the maximum RC and fast on the
       minimum, feeds the view of that corner, the flat timing and the
       hand-off SPEF; the manifest names it and checks it in each view's
       log.
     - Boundary arcs before and after: at slow the partition launches up to
       0.21 ns later, at fast its earliest output comes 20 ps sooner
       (record 16).
   * - E2
     - The flat timing across the hierarchy read the nominal parasitics at
       every corner, and the hold of paths across a partition's port at the
       fast corner was not measured.
     - Medium
     - The flat run reads each corner's extraction of both levels, runs at
       typical too, checks slew and load, and gives the worst setup and
       hold through the partitions' ports.
     - Flat hold at fast +0.045 ns overall and +0.345 ns across the ports,
       no pin over a slew or load limit in nine runs (record 16).
   * - E3
     - The top's DRC ran the kit's main rules only.
     - Medium
     - The top's layout was checked once with the extra rules as well, in a
       run of its own; the main-rules sign-off stays as before, as the
       release bars leave the extra rules out at this size.
     - Record 16, section The top's DRC with the extra rules.
   * - E4
     - With the new partition views the top was laid out again, and its
       FIFO SRAM's address input ``A_ADDR[6]`` broke the SRAM's 0.5952 ns
       slew limit at sign-off's slow corner (0.610 ns). The finish stage
       had repaired on the nominal extraction, where the pin read 0.580 ns,
       and its driver took a 1.43 ns edge from a weak inverter, which no
       size of the driver could sharpen.
     - High
     - The top's finish repairs against the slow corner's maximum RC and
       the fast corner's minimum, and buffers each SRAM input still over
       the SRAM's tightest limit less the 15% margin beside its pin.
     - Top sign-off electrical, 28 of 28 (record 16).
   * - E5
     - The top's synthesis reads the partition's slow view, so the new view
       gave 725 fewer cells, and the floorplan, which sized the die from the
       cell area, moved the notch and its pins by about a micron.
     - Medium
     - The die width is held at release 1.0's, and the floorplan stops if
       the cells ever need a wider die at the target utilization.
     - Outline of 1.1 equal to 1.0's; the stop seen with a narrower frozen
       width in a scratch copy (record 16).
   * - E6
     - The platform's copy of the bank's Liberty views gives ``A_DOUT``'s
       maximum capacitance as ``"6.4e-14"``, a limit of zero picofarads.
       The layout flow reads that copy, so its repairs see a zero limit on
       the banks' read-data nets, which no repair can meet.
     - Low
     - The flat run reads the kit's SRAM views first. The layout flow is
       left as it is, since a change would lay the partition out again;
       its sign-off reads 0.064 pF and passes.
     - Flat timing, electrical part (record 16). Listed in the integration
       notes, section Known limits.
   * - E7
     - After its last repair the top's finish stage warns that switching
       neighbours could put 30 inputs of blocks over their slew limit, such
       as ``B_ADDR[2]`` of FIFO slice 2 at 0.485 ns where the repair aims
       under 0.357 ns (commit 7481cbc). No check of the project or of
       sign-off analyses coupling.
     - Low
     - None. Signal integrity is not analysed; the warning is recorded.
     - ``build/lanier_fec/6_finish.log``; listed in the integration notes,
       section Known limits.
   * - E8
     - The top laid out again on the new views had two VDD hot spots on the
       flat IR map, in the egress corner below the notch (0.84 and 0.81 mV
       over their surroundings, margin 0.75 mV): the clock-tree stage had
       set a chain of twelve balancing buffers over one or two strap pairs.
     - Medium
     - Each clock buffer takes the nearest strap pair within two pitches
       with no other clock buffer within 10 um along it.
     - Hot-spot listing of the release run (record 17).
   * - E9
     - The top's pins are placed within their edge regions from the
       netlist. The new synthesis moved 378 of the 564 pins of release 1.0
       along their edges, ``test_mode`` by 423 um and the ``ing2_*`` and
       ``ing3_*`` controls by up to 196 um. The egress pins on the notch
       did not move.
     - Medium
     - None in 1.1. The integration notes give the change and the 1.1
       spans; freezing the pins, as the outline now is, would lay the top
       out again.
     - Comparison of the 1.0 and 1.1 hand-off LEFs (record 17). Listed in
       the README as open.

Findings of release 1.2
=======================

Release 1.2 adds the TDO output enable and a new revision as an ECO on release
1.1's layouts, with spare cells and the top's pins frozen. Its reason is the
known limit of 1.1 that ``tdo`` is driven low outside the shift states, where
IEEE 1149.1 wants the TDO driver off so that a board can chain devices. The
cases below are the hazards of that change and what the ECO's runs showed.
Each names the run that settles it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 26 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - In scan test the TAP may stand in Shift-DR, since ``tck`` is free.
       An enable that followed the controller would drive the TDO pin while
       a tester shifts the chains or captures, and could fight the board.
     - High
     - ``tdo_oe`` is the register ANDed with ``not test_mode``, so it is 0
       for as long as ``test_mode`` is 1, in shift and in capture.
     - Bench ``test=mbist``: Shift-DR and Shift-IR scans with ``test_mode``
       at 1, ``scan_en`` at 1 and at 0; the mutant without the gate fails
       (record 18).
   * - F2
     - ``trst_n`` can fall in any state, also while ``tck`` is stopped. An
       enable that waited for a clock edge would keep the pad on after the
       TAP has been reset.
     - High
     - The enable register is cleared asynchronously by ``trst_n``, as the
       controller is.
     - Bench: ``trst_n`` in seven states and both phases of ``tck``, ``tdo``
       and ``tdo_oe`` 0 1 ps later; the mutant without the asynchronous
       reset fails (record 18).
   * - F3
     - An enable that changes on the rising edge of ``tck`` turns the pad on
       half a cycle before the first bit of ``tdo`` and off half a cycle
       after the last, with stale data on the pin.
     - Medium
     - The enable is set on the same falling edge as ``tdo``, from the same
       state, and takes the same 45 ns output budget in every mode.
     - Bench: the enable after every falling edge of ``tck`` against the
       bench's controller state, all 16 states, and no change while ``tck``
       is high; the rising-edge mutant fails (record 18). Sign-off sdc and
       slack, with ``tdo_oe`` under ``[[timing.port]]``.
   * - F4
     - The pins of the top were placed from the netlist, so the new
       synthesis of any RTL change would move them (E9), and an integrator
       who took 1.1's pins would have to change the chip.
     - High
     - The floorplan takes every pin from ``flow/lanier_fec/pins.txt``,
       written from 1.1's abstract, and stops on a port without a line.
       The ECO keeps every pin and adds ``tdo_oe`` at the free slot next to
       the JTAG pins.
     - ``make pin-file-fails``; release 1.1's netlist with the pin file
       gives 1.1's DEF byte for byte; ``make lef-compare`` and the frozen
       check of the top (record 18).
   * - F5
     - A small change of RTL changes the whole synthesized netlist (32,375
       cells against 31,700), so the changed logic cannot be found by
       comparing cells.
     - Medium
     - The patch generator compares the two syntheses by simulation,
       register by register, and patches only the registers whose inputs
       differ. Sign-off's equivalence check proves the patched netlist
       equal to the new synthesis.
     - Top sign-off equiv and rtl (record 18); the same changed points at
       three seeds.
   * - F6
     - Copying the new netlist's whole cone of ``prdata[1]`` joined it to
       APB decode nets driven 1.8 mm away at the west edge. The first ECO
       left 20 routing violations after 15 min, and its antenna repair
       worked on every net of the top. After the inputs took the nearest
       copy of each signal the route was clean, but sign-off read 3.2 ns of
       slew at two copied cells (limit 2.507 ns), where the flow's own
       extraction read 2.1 ns.
     - High
     - A changed register whose new input differs from the old one by the
       value of an existing net takes one gate on its old input instead of
       a new cone: 3 gates for the three changed registers. A signal whose
       every copy is driven from afar gets a buffer beside its nearest pin,
       and the antenna repair holds the nets that were not routed again.
     - ECO of record 18: 10 patch cells, 65 nets routed clean; top sign-off
       electrical.
   * - F7
     - ``tdo_oe`` is the only output not driven straight from a flop, and
       the path from ``test_mode`` is not timed, because every mode holds
       ``test_mode`` constant.
     - Low
     - None. ``test_mode`` is static in every use that the specification
       gives, and the specification says so.
     - Lanier-FEC interfaces, section Ports.
   * - F8
     - A spare flop has its clock and reset tied low, so a metal-only change
       that uses one without rejoining its reset gets a flop held at 0.
     - Low
     - The plan gives the reconnection of clock and reset, and a constant 1
       from the group's spare inverter.
     - Lanier-FEC plan, section Spare cells.
   * - F9
     - The router moves neighbours of the nets that it routes again: 306
       nets changed at the top for 65 routed, 82 in the partition for 22.
       One pin of the top's abstract, ``ing0_tdata[33]``, carries new
       antenna figures.
     - Low
     - None needed. The frozen checks hold every cell, pin and the clock
       tree, and both levels pass sign-off on the new routes.
     - Frozen checks and ``make lef-compare`` (record 18).

Findings of release 1.3
=======================

Release 1.3 readies the hand-off for tape-out as an ECO on release 1.2's
layouts: parasitics that agree with sign-off's, the FIFO SRAM inputs that the
layout flow flagged against switching neighbours, density fill under the
kit's density rules, and the kit's extra DRC rules on the top. The cases
below are what the comparisons and runs of that work showed. Each names the
run that settles it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 26 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The flow's parasitics read a quarter to a third of sign-off's Elmore
       delay at the median. The platform's RC script, sourced for wire
       estimates, leaves the database's via resistances at a tenth of the
       technology LEF's, and the extractor reads them there. A patched net
       with 248 vias read 2.1 ns of slew in the flow and 3.2 ns at sign-off.
     - High
     - Release 1.3 extracts from the DEF with the kit's views read afresh,
       so that vias keep the LEF's resistances.
     - ``make spef-compare`` in ``make signoff``, every net within 0.2% at
       every corner of both levels, and ``make spef-compare-fails``
       (record 20).
   * - G2
     - With the via resistances mended, the router's own extraction still
       read a median 6.6% more capacitance than sign-off's on the same
       layout, up to 1.8 times on small nets, so views and flat timing would
       not agree with sign-off's timing of the same layout.
     - Medium
     - The extraction runs in OpenROAD, the engine that sign-off runs, on
       the kit's nominal rules. Its corners scale capacitance as sign-off's
       do (1.12 and 0.88); the kit's spread of resistance is modelled by
       neither.
     - ``make spef-compare`` (record 20); plan, section Parasitics and
       corners.
   * - G3
     - The 30 flagged FIFO SRAM address inputs are driven by
       ``sg13g2_o21ai_1`` gates about 10 um away, whose own inputs come over
       0.4 to 2 mm with 0.5 to 1.2 ns edges. Their slow edges are the
       driver's, not their neighbours', so double spacing did not bring one
       under the aim and made some worse.
     - Medium
     - A buffer beside each pin: one spare within 120 um, 29 new
       ``sg13g2_buf_2``. Pin slews fall to 0.08 to 0.15 ns. No cell of
       release 1.2 moves or changes, but the top's frozen table drops
       netlist and base layers.
     - ``flow/coupling_check.tcl`` in a fresh session on the saved layout,
       ``make coupling-check-fails`` on release 1.2's top, top sign-off
       electrical, slack and frozen (record 21).
   * - G4
     - Activ fill may not lie over a cell, and the partition's rows, fill
       cells included, cover 65% of its die at 33.4% Activ. With the free
       area filled, Activ reached 33.8% against the kit's global minimum of
       35%.
     - High
     - Fill cells of four and eight sites become decap cells of the same
       width, which hold more Activ: 38.6%. The partition's frozen table
       drops base layers. The top, at 31.05% over an area that counts the
       empty notch, gets the same swap, less the 2% of swaps that short to
       top-level Metal1 wires.
     - Sign-off drc with ``[decks] density = true``: the partition's
       (records 21 and 22), and the top's density run with its decap cells,
       Activ 35.32% (record 22).
   * - G5
     - The top's supply straps cover 67% of TopMetal2 over each partition,
       with 10.5 um gaps, too narrow for 5 um of fill and 3 um on each side.
       Fill in the partition's cell must suit all four placements, which sit
       at steps of 5.28 um against the straps' 30 um pitch, so no 5 um band
       lies under a strap or clear of one in all four. The partition alone
       cannot hold the kit's minimum of 25% on TopMetal2.
     - High
     - Records 21 to 24 kept the partition's ``drc:rule/TM2.c`` as a 'tool:' row,
       since the deck judges a block by every layer. That was the project's
       own: the top's straps decided where fill could go. From record 25 the
       top's tape-out stage lays its TopMetal2 straps again, 10 um every
       26.14 um, at one offset over all four partitions (48 steps apart),
       and the partition fills the 10 um bands between them with 10 um
       squares: 28.6% of the partition, 67.0% with the straps.
     - The partition's sign-off with the release bars, SIGNOFF PASS with
       TM2.c passing; ``make partition-density`` (66.96 to 66.97% over each
       placement) and ``make partition-density-fails``; the flat IR run on
       the new straps (record 25).
   * - G6
     - The kit's metal fill pattern left the routed levels at 21 to 27% on
       Metal1 to Metal5 against the 35% minimum, and its gaps were too
       narrow for more. The top's first filled stream then put six 800 um
       windows at 75.7 to 76.1%, over the 75% maximum.
     - Medium
     - Own fill squares of 1 to 4.4 um replace the kit's metal step, 0.5 um
       apart. The windows over 75% were the notch, which the first fill
       took from the die's box; the top's fill now keeps inside its L.
     - Partition sign-off drc with density (record 21); the top's density
       deck in the release run of record 23 (its sign-off was then killed
       by the memory limit): every window inside the L passes, and only
       those of G8 over the notch fail.
   * - G7
     - Fill adds capacitance that the extraction of the routed database
       does not see.
     - Medium
     - ``make fill-timing`` extracts each level with its fill as grounded
       metal, a bound on floating fill, and times both levels flat at slow
       and fast.
     - ``make fill-timing`` in ``make signoff`` (record 22).
   * - G8
     - The top's stream carried no prBoundary, so the kit's density deck
       took the layout's extent, the L's bounding box, as the chip: twelve
       800 um windows of each of ``AFil.g2`` and ``M1Fil.h`` to ``M5Fil.h``
       over the notch, which the chip's MAC takes and the block must leave
       empty, failed their minimum. They were first listed as the tool's.
       With the boundary in, the deck still counts the part of a window
       outside it as empty, and the six windows of each rule that overlap
       the notch fail however full the L is beside them.
     - Medium
     - ``flow/fill.py`` writes an outline that is not its box into the
       stream as the prBoundary: the deck measures the top over its L
       (17.68 mm2) and every global density and every window inside the L
       passes. The six windows over the notch stay in ``signoff/pending``
       as the tool's, with ``make notch-density`` standing in: each window
       that overlaps the notch, judged over its part inside the L.
     - Sign-off drc with density in the release run (record 23);
       ``make notch-density`` and ``make notch-density-fails``.
   * - G9
     - Sign-off takes a macro's layout as clean only from a signed-off run
       of it. With the partition's runs ending on its TopMetal2 row (G5),
       the top's LVS stops with an error on the partition, its levels check
       fails, and its DRC looks inside the partition and inside the kit's
       bank SRAMs, where 256 Metal1 pin shapes per SRAM lie 1 nm off the
       5 nm grid in the kit's own layout (16,384 markers).
     - Medium
     - None in the block: the SRAM layout is the kit's, and the partition's
       own DRC and LVS pass on the same stream. With the partition signed
       off (G5, record 25) the three rows leave ``signoff/pending``.
     - The top's sign-off with the release bars on the layout of record 25:
       LVS 11 of 11 and ``levels`` pass, and its DRC shows no off-grid pin,
       with the partition a signed-off black box.
   * - G10
     - The top's bench never reset the core while a ``CH_CFG`` write was
       in its transfer, so a transfer that lets the flow ID follow the
       register while it waits survived the mutation check (control draw).
     - Low
     - The ``resets`` run writes ``CH_CFG`` twice as a core reset begins,
       at twelve points, and checks that the packet after the reset and
       its group's repair carry one word whole. No RTL change.
     - Sign-off mutants, control 18 of 20, and the mutant by hand in a
       scratch copy, which fails at all twelve points (record 24).

Findings of release 1.4
=======================

Release 1.4 mends four faults of release 1.3 at the ports, each shown by a
case that a bench run now plays (H1 to H3) or a document gives (H4), and four
of its own layout flow (H5 to H8). The partition is release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 26 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A channel is disabled in the few cycles after the mapper's first
       beat is accepted, before the partition takes the ADU, or while the
       ADU waits at the partition's input behind a repair that a full
       egress holds. The framer applied the enable at the mapper's packet
       boundary and the partition again at its own ADU boundary, so the
       partition never took the packet that the framer had begun,
       ``ingC_tready`` stayed 0 with the mapper at beat 2, and a BIST run
       waited for the drain until a core reset.
     - High
     - The framer alone applies the enable. The top ties each partition's
       ``cfg_enable`` to 1, so the partition takes every ADU that the
       framer has begun.
     - Bench run ``BENCH_DISABLE``: the write swept against the packet
       start, and the held egress with ``CTRL``, ``presetn`` and the BIST
       procedure.
   * - H2
     - ``presetn`` falls as the core captures a configuration bundle, or a
       core reset as ``pclk`` takes a counter snapshot, or ``trst_n`` as
       the core takes the TAP's pass choice. The sending side's registers
       were reset at once while the other side loaded them, so with real
       path delays some bits took the written value and some the reset
       value, and a channel could send an SSRC or payload type that was
       never written.
     - High
     - The 638 registers that hold a word for another clock have no reset.
       Each is loaded only when its transfer starts, so a capture sees old,
       stable data.
     - Bench run ``BENCH_CROSSINGS``: each held word must keep its value
       over the whole period before each capture edge, with each reset
       swept across the transfers.
   * - H3
     - A run starts through APB while a tester polls ``MBIST_STATUS``. The
       start cleared done, pass and the flags in one cycle, and the bits
       cross to ``tck`` one by one, so a capture could read done with pass
       0 and no flag.
     - Medium
     - Done falls at once, and pass and the flags keep the last run's
       values for 48 more ``core_clk`` cycles (over four ``tck`` periods).
     - Bench run ``BENCH_BIST_STATUS``: pass and the flags never change
       within 48 cycles of a change of done.
   * - H4
     - The integration notes gave release 1.1's ``core_clk`` insertion,
       skew and mean for the integrator to balance to.
     - Low
     - The figures, the balancing sentence and the reference pins come from
       the flat timing of release 1.4's layout.
     - ``make flat-timing`` on release 1.4 (record 26).
   * - H5
     - The new top's layout stages timed a 2.9 mm net on the router's own
       extraction, which reads a tenth of the kit's via resistance. Sign-off
       read a slew of 2.89 ns at one pin against its 2.51 ns limit.
     - Medium
     - A scripted stage after the tape-out stage (``flow/slew_eco.tcl``)
       reads the hand-off's extraction, buffers each pin over its limit,
       and routes the touched nets again (see H7 for where the buffers
       stand).
     - Sign-off electrical and own flat timing on release 1.4 (records 26
       and 27).
   * - H6
     - On the new top the router's coupling analysis flagged 20 FIFO SRAM
       inputs, and the repair's list, which compares slews with the aim
       rounded to the picosecond, held 19. One input stood at 0.35737 ns
       against the printed 0.357 ns, and the stage stopped on the count.
     - Low
     - Where the rounded list falls short of the warning's count, inputs
       less than half a picosecond over the aim join it, and the count must
       then match. A list that matches at once is taken as before.
     - The tape-out stage of release 1.4 (20 inputs buffered, none flagged
       after in a fresh session) and release 1.3's stage rebuilt
       unchanged (record 26); ``make coupling-check`` on the final top
       flags none (record 27).
   * - H7
     - The slew stage set its buffers on the straight line from the driver,
       over a partition, and the legalizer put them on either side of the
       column. The wire between them took a channel far from the line,
       4.1 mm at twice the width and spacing, and read 3.00 ns against its
       2.51 ns limit with the fill as grounded metal.
     - Medium
     - A net that crosses the partition column gets a buffer at each mouth
       of the channel with the shortest path, and more outside the channel
       for each 1,400 um; the nets are routed at the default rule, since
       the channels hold no wide wire (5.1 mm round the column).
     - ``make fill-timing`` on release 1.4: no pin over its limit, 1.735 ns
       at the end of the crossing (record 27).
   * - H8
     - The new run of the top left two clock buffers 7 to 10 um off their
       TopMetal1 strap pairs, and two ``VDD`` tiles stood 0.79 and 0.76 mV
       over their surroundings against the 0.75 mV hot-spot margin.
     - Low
     - The slew stage sets both buffers over their nearest pair in their
       rows; the two cells that they overlap there give way. The frozen
       check lists the four cells.
     - ``make ir-hotspots`` on release 1.4: no hot spot on either rail
       (record 27).
