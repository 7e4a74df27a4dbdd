# Lanier-FEC

Lanier-FEC is the sliding-window FEC encapsulator of a four-channel HD-SDI-over-IP
contribution encoder, in IHP SG13G2 at 117.5 MHz. Each channel's 64-bit AXI4-Stream of
source packets is given an RTP header and its RFC 8681 Explicit Source FEC Payload ID, and
one repair packet, a random linear combination over GF(2^8) of the last eight packets, is
sent after every two to ten source packets. The four channels leave on one 128-bit
AXI4-Stream toward the 10GbE MAC. One channel partition (`fec_channel`, four 512x64 banks)
is hardened once and placed four times under the top level (`lanier_fec`), which holds the
framing, the egress FIFO and merge, the APB registers, an IEEE 1149.1 TAP and the memory
BIST of all 20 SRAMs.

![Routed top level: the four partitions in magenta, the FIFO SRAMs in cyan, standard cells in grey, signal pins as green (Metal3) and red (Metal2) arrows; grid and wiring hidden](doc/images/lanier_fec.png)

The picture is the routed top of release 1.2, drawn by `make eco-pictures` from the ECO's
layout: the four partitions (magenta) in a column on the west edge, the four egress FIFO
SRAMs (cyan) under the notch that holds the MAC, the standard-cell regions (grey dots, fill
hidden) in the strip, the band and the egress corner, and the signal pins on the edges. The
partition's own picture is `doc/images/fec_channel.png` (its four banks in cyan).

**Status: release 1.2, commit 7738663.** Both levels are signed off: in one
`make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit 7738663, the
partition and the top each ended SIGNOFF PASS under the release bars, and every one of the
project's own checks passed (record 19, 2,628 s). Later commits change only documents and
records. Release 1.2 is an ECO on the layouts of release 1.1
(commit 6fdf4df), which the frozen tree in `rtl/`, `flow/` and `constraints/` rebuilds byte
for byte; its RTL and test changes are the patches in `eco/` (Lanier-FEC plan, Release 1.2
as an ECO). Release 1.0 is commit 96e839c; records 16 and 19 say how to rebuild 1.0 and 1.1.

Changes since 1.1 (records 18 and 19):

- New output `tdo_oe`, the enable of the TDO pad: 1 from the falling edge of `tck` in
  Shift-IR or Shift-DR, cleared at once by `trst_n`, held at 0 under `test_mode`, with
  `tdo`'s 45 ns budget. It sits on the west edge 0.84 um below `trst_n`.
- IDCODE 0x24C4_6FFF (version 2) and `ID` 0x4C46_0102; the specification gives the coding.
- Both levels were changed by an ECO on 1.1's routed databases: no cell of 1.1 moved, was
  removed or resized, and every pin of 1.1 stayed. The top's patch is 10 cells: a gate on the
  old input of each of `prdata[1]`, `dr_shift[28]` and `dr_shift[29]`, the new register with
  its cone, the enable's gate and two buffers. Sign-off's frozen check holds each level to
  its start.
- Spare cells for metal-only changes: 22 groups of 12 in the partition, 41 at the top, 1% of
  each level's cells (`runs/spares`).
- The top's pins are frozen in `flow/lanier_fec/pins.txt`, so a new synthesis keeps them
  (closes the pin moves of 1.1).
- The partition's abstract and timing views equal 1.1's at every arc; the top's abstract
  adds `tdo_oe` and is otherwise unchanged in size, obstructions and pin shapes.

## Targets and results

Figures come from the release run (record 19): `make signoff SIGNOFF_FLAGS=--release` in a
clean clone of commit 7738663, which rebuilt release 1.1 and the ECO of both levels, ran
the sign-off command with the release bars on each and then the project's own checks. Those
marked *SRAM* rest on the kit's SRAM Liberty views.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | >= 0 | +0.997 ns | +0.974 ns | sign-off slack (*SRAM*) |
| Hold, fast corner | >= 0 | +0.061 ns | +0.145 ns | sign-off slack |
| `tdo_oe` against its 45 ns budget, setup / hold | >= 0 | | +2.881 ns / +50.539 ns | sign-off timing report |
| ECO: cells of 1.1 moved, removed, resized | 0 | 0, 0, 0 | 0, 0, 0 | sign-off frozen, goals |
| ECO: cells added, nets rerouted | | 264, 82 | 504, 306 | sign-off frozen |
| Spare cells | about 1% | 264 (0.98%) | 492 (1.00%) | ECO stage |
| Core clock insertion, flat | <= 5.1 ns | 1.46 ns | 3.21 ns | sign-off clocks (partition), own flat timing (top) |
| Core clock skew, flat | <= 0.7 ns | 0.25 ns | 0.45 ns | sign-off clocks (partition), own flat timing (top) |
| Utilization, by the plan's definition | 52% / 54% | 51.9% floorplan, 54.9% routed | 54.0% floorplan | floorplan check, sign-off placement |
| Die area (goal at RTL freeze) | 2,020,000 / 20,000,000 um2 | 2,008,149 um2 | 19,891,282 um2 (bounding box) | sign-off goals |
| Channels between partitions | <= 30 um | | 30.00 um | own geometry check |
| Static IR drop at 1.25 x virus, flat over both levels | 2% per rail | 0.141% / 0.111% inside (share 0.625%) | 0.367% / 0.356% worst (top share 1.375%) | own flat IR run (VDD / VSS) |
| IR hot spots on the flat map | none | | 0 on VDD, 0 on VSS | own hot-spot listing |
| Static IR drop at the virus, each level alone | 0.5% / 1.1% | 0.031% | 0.171% | sign-off ir |
| Power over the sustained virus window | | 31.8 mW | 192.2 mW with four partitions | sign-off power |
| Accepted rate per channel at the virus | >= 1,485 Mb/s | 1,500 Mb/s | 1,500 Mb/s | bench, test=workload |
| First egress beat after first ingress handshake | <= 12 cycles | 2 cycles | 8 cycles | bench, test=latency |
| Synthesized cells (ceiling 1.5 x locked) | 52,500 / 36,000 | 21,303 | 31,774 | sign-off size |
| Coverage, lines and branches | >= 90% | 99.0% / 99.3% | 99.2% / 99.1% | sign-off coverage |
| Mutants caught, all and control | >= 26 of 30, 14 of 20 | 26, 18 | 26, 17 | sign-off mutants |
| DRC, LVS, antenna | clean | pass | pass | sign-off drc, lvs, antenna |
| Setup and hold, flat over both levels | >= 0 | | +0.842 ns / +0.045 ns | own flat timing on each corner's extraction, worst mode and corner |
| Memory BIST through the TAP, final netlists | every SRAM's flag | | 20 flags clear; a stuck bit names its SRAM | own `make bist-tap`, `make bist-tap-fault` |
| Abstracts against 1.1 | only `tdo_oe` new | unchanged | `tdo_oe` added | own `make lef-compare` |

The IR maps of both rails from the flat run are `doc/images/ir_vdd.png` and
`doc/images/ir_vss.png`. The maps before and after the hot-spot changes of 1.0 are beside them
(record 13).

## Closed and open

Closed: the specification and reference model, the full RTL of both levels, a
self-checking bench of each level (the top's eleven runs and the partition's twelve pass on the
RTL and on both netlists from every start), constraints for the `func`, `shift` and `mbist`
modes, the flow of both levels to merged GDS, the ECO of release 1.2 on release 1.1's layouts
with its frozen checks, the spare cells, the frozen top pins, the hand-off views with their
manifest, the IR hot spots (none on the flat map of either rail), the memory BIST through the
TAP on the final netlists with a stuck-bit run that names its SRAM, and every sign-off check of
both levels. `signoff/pending` is empty.

Open, and known limits that no check covers:

- Survivors within the bars. The partition's bench leaves 4 of 30 mutants in the `all` draw
  and 2 of 20 in `control`, the top's bench 4 of 30 and 4 of 20. The partition's four `all`
  survivors changed no output at its ports in any of the twelve runs, compared cycle by cycle
  in a scratch build: a bank read register without reset that every reader takes three cycles
  after its own read, two mutants that make bank 3 read while idle, and bank 3's clock gate
  with its test pin inverted. Its two `control` survivors sit in conditions that no input
  reaches, by reading of the RTL (record 11).
- The patch generator finds the changed registers and the nets that it reuses by random
  simulation; only sign-off's equivalence check proves the result (Design review, Findings of
  release 1.2, F5).
- The slow and fast extractions scale the kit's reference rules by the ratios of its max and
  min rules to its nom rules, since the kit gives no OpenRCX rules for those corners
  (Lanier-FEC plan, Parasitics and corners). Sign-off read 3.2 ns of slew on a net where the
  flow's slow extraction read 2.1 ns (record 18).
- The top's sign-off DRC runs the kit's main rules (`[decks] extra_rules = false`), as the
  release bars do at this size. The extra rules passed once on release 1.1's layout
  (record 16) and were not run on the ECO's.
- Signal integrity is not analysed; the layout flow warns that switching neighbours could put
  30 FIFO SRAM inputs over their slew limit (Design review, Findings of release 1.1, E7). The
  layout flow reads the platform's copy of the bank's views, whose read-data pins carry a zero
  load limit (E6).
- IR drop is static, with ideal sources at the taps. The GDS holds no density fill.

## Using the repository

| Command | What it does |
|---|---|
| `make` | Release 1.1's layouts from the frozen tree, then release 1.2 as an ECO on them with its views and hand-off in `build/eco/`, in about five minutes on 8 threads (5 min 14 s in the release run of record 19) |
| `make ci` | The test command: both benches of release 1.2, the top's coverage and mutants, placement of both levels, equivalence of the placed partition, early sign-off, floorplan, geometry and four-state checks (736 s in a clean clone of commit 7738663, with an empty home folder) |
| `make signoff` | Every level from a clean build through the sign-off command (`signoff/*_eco.toml`), then the project's own checks on the ECO (`make eco-checks`: LEF comparison, scan shift, four-state, geometry, flat timing, flat IR, IR hot spots, memory BIST through the TAP with and without a stuck bit); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make eco` | Release 1.2 alone: the patched sources in `build/eco/src`, the ECO of each level, views and hand-off |
| `make pin-file-fails`, `make lef-compare-fails` | See the pin file and the LEF comparison fail on a bad input |
| `make drc-extra` | The top's DRC of release 1.1 with the kit's extra rules too, in a run of its own (about an hour on 8 cores) |
| `make eco-pictures` | The README's layout pictures and the IR maps in `doc/images/`, from the ECO's built layouts |
| `make spare-reports` | The lists of spare cells in `runs/spares`, from the ECO's layouts |
| `make model` | The Python reference model's self-test |

The project needs the machine's `signoff` command (the project's sign-off), the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD, KLayout and Verilator, and the synthesis, layout, simulation and equivalence
tools named in the tool notes in `tools/`, which also give their versions and which tool runs
each step. `build/` is a working folder and is never committed.

| Folder | Contents |
|---|---|
| `doc/` | Lanier-FEC interfaces (the specification), the plan, the design review, integration notes |
| `rtl/` | SystemVerilog, one module per file, as frozen for release 1.1 |
| `eco/` | Release 1.2's changes of RTL, constraints and tests, as patches that make applies to a copy |
| `tb/` | Top-level testbench and its SystemVerilog reference model; `tb/unit/` unit benches |
| `model/` | Python reference model; `tests/cases/` holds its generated vectors and the checks' bad inputs |
| `constraints/` | SDC of each level, by clock and interface, for every mode |
| `flow/` | Layout stages from floorplan to GDS and views |
| `scripts/`, `tests/` | The project's own checks |
| `signoff/` | Sign-off configuration of each level, for 1.1 and for the ECO of 1.2, locked limits, open items |
| `runs/` | Table and records of the runs |
| `tools/` | Everything that names a tool of the flow |
