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

The picture is the routed top of release 1.1, drawn by `make readme-picture`: the four
partitions (magenta) in a column on the west edge, the four egress FIFO SRAMs (cyan) under the
notch that holds the MAC, the standard-cell regions (grey dots, fill hidden) in the strip, the
band and the egress corner, and the signal pins on the edges. The partition's own picture is
`doc/images/fec_channel.png` (its four banks in cyan).

**Status: release 1.1, commit 6fdf4df.** Both levels are signed off: in one `make signoff SIGNOFF_FLAGS=--release`
from a clean clone of commit 6fdf4df, the partition and the top each ended SIGNOFF PASS under
the release bars, and every one of the project's own checks passed (record 17). Later commits
change only documents and records. The RTL is frozen at commit db97099 (see `runs/`). Release
1.0 is commit 96e839c; record 16 says how to rebuild it.

Changes since 1.0 (records 16 and 17):

- One extraction a corner, slow on the maximum RC and fast on the minimum, now feeds each
  level's Liberty views, the flat timing and the hand-off SPEF. Against 1.0's views the
  partition's slow clock-to-output grew by up to 0.21 ns and its fast one fell by up to 0.08 ns.
- The flat timing runs at all three corners on those extractions, checks slew and load over
  both levels, and gives the hold across the partitions' ports (+0.345 ns at fast).
- The top was laid out again on the new views. Its finish stage repairs against the corner
  RC and buffers SRAM inputs with slow edges (a slew miss at a FIFO address pin), its clock
  buffers are spread over the strap pairs (two IR hot spots), and its die width is held at
  1.0's, so the outline and the notch are unchanged. The pin placer moved 378 of the 564 pins
  along their edges (not the egress pins on the notch); take them from the 1.1 LEF.
- The top's layout also passed the kit's extra DRC rules, in a run of its own (`make drc-extra`,
  862 rules, about an hour).

## Targets and results

Figures come from the release run (record 17): `make signoff SIGNOFF_FLAGS=--release` in a
clean clone of commit 6fdf4df, which rebuilt both levels, ran the sign-off command with the
release bars on each and then the project's own checks. Those marked *SRAM* rest on the kit's
SRAM Liberty views.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | >= 0 | +0.997 ns | +0.975 ns | sign-off slack (*SRAM*) |
| Hold, fast corner | >= 0 | +0.061 ns | +0.145 ns | sign-off slack |
| Core clock insertion, flat | <= 5.1 ns | 1.46 ns | 3.21 ns | sign-off clocks (partition), own flat timing (top) |
| Core clock skew, flat | <= 0.7 ns | 0.25 ns | 0.45 ns | sign-off clocks (partition), own flat timing (top) |
| Utilization, by the plan's definition | 52% / 54% | 51.9% floorplan, 54.7% routed | 54.0% floorplan | floorplan check, sign-off placement |
| Die area (goal at RTL freeze) | 2,020,000 / 20,000,000 um2 | 2,008,149 um2 | 19,891,282 um2 (bounding box) | sign-off goals |
| Channels between partitions | <= 30 um | | 30.00 um | own geometry check |
| Static IR drop at 1.25 x virus, flat over both levels | 2% per rail | 0.141% / 0.111% inside (share 0.625%) | 0.367% / 0.356% worst (top share 1.375%) | own flat IR run (VDD / VSS) |
| IR hot spots on the flat map | none | | 0 on VDD, 0 on VSS | own hot-spot listing (`make ir-hotspots`) |
| Static IR drop at the virus, each level alone | 0.5% / 1.1% | 0.031% | 0.171% | sign-off ir |
| Power over the sustained virus window | | 31.8 mW | 192.2 mW with four partitions | sign-off power |
| Accepted rate per channel at the virus | >= 1,485 Mb/s | 1,500 Mb/s | 1,500 Mb/s | bench, test=workload |
| First egress beat after first ingress handshake | <= 12 cycles | 2 cycles | 8 cycles | bench, test=latency |
| Synthesized cells (ceiling 1.5 x locked) | 52,500 / 36,000 | 21,303 | 31,692 | sign-off size |
| Coverage, lines and branches | >= 90% | 99.0% / 99.3% | 99.2% / 99.1% | sign-off coverage |
| Mutants caught, all and control | >= 26 of 30, 14 of 20 | 26, 18 | 26, 16 | sign-off mutants |
| DRC, LVS, antenna | clean | pass | pass (extra DRC rules too, record 16) | sign-off drc, lvs, antenna |
| Setup and hold, flat over both levels | >= 0 | | +0.843 ns / +0.045 ns | own flat timing on each corner's extraction, worst mode and corner |
| Memory BIST through the TAP, final netlists | every SRAM's flag | | 20 flags clear; a stuck bit names its SRAM | own `make bist-tap`, `make bist-tap-fault` |

The IR maps of both rails from the flat run are `doc/images/ir_vdd.png` and
`doc/images/ir_vss.png`. The maps before and after the hot-spot changes of 1.0 are beside them
(record 13).

## Closed and open

Closed: the specification and reference model, the full RTL of both levels, a
self-checking bench of each level (the top's eleven runs and the partition's twelve pass on the
RTL and on both netlists from every start), constraints for the `func`, `shift` and `mbist`
modes, the flow of both levels to merged GDS, the hand-off views with their manifest, the IR
hot spots (none on the flat map of either rail, record 17), the memory BIST through the
TAP on the final netlists with a stuck-bit run that names its SRAM (record 14), and every
sign-off check of both levels. `signoff/pending` is empty.

Open, and known limits that no check covers:

- Survivors within the bars. The partition's bench leaves 4 of 30 mutants in the `all` draw
  and 2 of 20 in `control`, the top's bench 4 of 30 and 4 of 20. The partition's four `all`
  survivors changed no output at its ports in any of the twelve runs, compared cycle by cycle
  in a scratch build: a bank read register without reset that every reader takes three cycles
  after its own read, two mutants that make bank 3 read while idle, and bank 3's clock gate
  with its test pin inverted. Its two `control` survivors sit in conditions that no input
  reaches, by reading of the RTL (record 11).
- The slow and fast extractions scale the kit's reference rules by the ratios of its max and
  min rules to its nom rules, since the kit gives no OpenRCX rules for those corners
  (Lanier-FEC plan, Parasitics and corners).
- The top's sign-off DRC runs the kit's main rules (`[decks] extra_rules = false`), as the
  release bars do at this size; the extra rules passed once on this layout in a run of their own
  (record 16).
- Signal integrity is not analysed; the layout flow warns that switching neighbours could put
  30 FIFO SRAM inputs over their slew limit (Design review, Findings of release 1.1, E7). The
  layout flow reads the platform's copy of the bank's views, whose read-data pins carry a zero
  load limit (E6).
- The top's pins are not frozen: a new synthesis moves them along their edges, as 1.1 did
  (Design review, Findings of release 1.1, E9; Lanier-FEC integration, Pins).
- IR drop is static, with ideal sources at the taps. The GDS holds no density fill.

## Using the repository

| Command | What it does |
|---|---|
| `make` | Synthesis, layout and hand-off of both levels, in about ten minutes on 8 threads |
| `make ci` | The test command: both benches, the top's coverage and mutants, placement of both levels, equivalence of the placed partition, early sign-off, floorplan, geometry and four-state checks (842 s in a clean clone of commit 6fdf4df, with an empty home folder) |
| `make signoff` | Every level from a clean build through the sign-off command, then the project's own checks (`make checks`: scan shift, four-state, geometry, flat timing, flat IR, IR hot spots, memory BIST through the TAP with and without a stuck bit); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make handoff` | GDS, LEF, Liberty of each corner, final netlist, SPEF of each corner and SDC of each mode of both levels in `build/handoff/`, with a manifest naming each file's run and commit and each corner's extraction |
| `make drc-extra` | The top's DRC with the kit's extra rules too, in a run of its own (about an hour on 8 cores) |
| `make readme-picture`, `make ir-maps` | The README's layout pictures and the IR maps in `doc/images/`, from the built layout |
| `make model` | The Python reference model's self-test |

The project needs the machine's `signoff` command (the project's sign-off), the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD, KLayout and Verilator, and the synthesis, layout, simulation and equivalence
tools named in the tool notes in `tools/`, which also give their versions and which tool runs
each step. `build/` is a working folder and is never committed.

| Folder | Contents |
|---|---|
| `doc/` | Lanier-FEC interfaces (the specification), the plan, the design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench and its SystemVerilog reference model; `tb/unit/` unit benches |
| `model/` | Python reference model; `tests/cases/` holds its generated vectors and the checks' bad inputs |
| `constraints/` | SDC of each level, by clock and interface, for every mode |
| `flow/` | Layout stages from floorplan to GDS and views |
| `scripts/`, `tests/` | The project's own checks |
| `signoff/` | Sign-off configuration of each level, locked limits, open items |
| `runs/` | Table and records of the runs |
| `tools/` | Everything that names a tool of the flow |
