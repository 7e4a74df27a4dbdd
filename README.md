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

The picture is the routed top of release 1.3 with its decap cells (commit 27b11ea), drawn
from its layout by the picture step of `make tapeout-pictures`: the four partitions (magenta) in a column on the west edge, the four egress FIFO
SRAMs (cyan) under the notch that holds the MAC, the standard-cell regions (grey dots, fill
hidden) in the strip, the band and the egress corner, and the signal pins on the edges. The
partition's own picture is `doc/images/fec_channel.png` (its four banks in cyan).
`doc/images/topmetal2_partition_corner.png` shows TopMetal2 over the southwest corner of the
southern partition in the filled top stream of record 25 (drawn by `make topmetal2-picture`):
the top's straps in blue, the west feed's fingers ending 250 um into the column, and the
partition's fill squares in orange in every band between the straps, over the TopMetal1 in grey.

**Status: release 1.3, commit 8ab55c5 (the last that changes what is built), not signed off.**
Record 25 (commits 227cd26 to 8ab55c5, runs in the working build, not a clean clone) closed
the partition's TopMetal2 density row, which records 21 to 24 had kept open as the tool's: the
top's TopMetal2 straps are laid again at one offset over all four partitions and the partition
fills that layer between them. The partition's sign-off with the release bars ended SIGNOFF
PASS. The top's, on the same layouts, ended SIGNOFF FAIL after 2 h 52 min with 31 checks passed:
its DRC fails only the kit's density windows that overlap the notch, the two 'tool:' rows below,
and LVS, levels, record and every other check pass. The top's extra-rules DRC has not run to its end on 1.3, and no clean
clone has run the release since record 23.

Release 1.3 is an ECO on release 1.2's layouts, which `make` rebuilds first, as it rebuilds
release 1.1 (commit 6fdf4df) from the frozen tree in `rtl/`, `flow/` and `constraints/`;
release 1.2's RTL and test changes are the patches in `eco/` (Lanier-FEC plan, Release 1.2
as an ECO, and Release 1.3 as a tape-out ECO). Release 1.2 is commit 7738663 and release 1.0
commit 96e839c; records 16, 19 and 22 say how to rebuild them.

Changes since 1.2 (records 20 to 25):

- The top's TopMetal2 supply straps are laid again in its tape-out stage, 10 um every 26.14 um
  (19.5 um every 30 um before), at one offset over all four partitions, with their feeds and
  TopVia2 arrays; no cell or signal wire moves. The partition fills TopMetal2 between them
  (28.6%), so it meets the kit's global TopMetal2 minimum alone and signs off (record 25,
  `doc/images/topmetal2_partition_corner.png`).
- Parasitics that agree with sign-off's. The flow's extraction read a quarter to a third of
  sign-off's Elmore delay at the median, because the platform's RC script left the via
  resistances at a tenth of the kit's, and the router's extractor read 4 to 8% more
  capacitance. One OpenROAD extraction with the technology LEF's via resistances, its
  corners scaled as sign-off's, now equals sign-off's on every net (`make spef-compare`);
  the partition's views, the flat timing and the hand-off SPEF read it.
- The 30 FIFO SRAM address inputs that the layout flow flagged against switching neighbours
  have a buffer beside the pin (one spare, 29 new); their slow edges came from weak drivers,
  so double spacing did not cure them. The analysis in a fresh session flags none.
- Density fill in both GDS, by the kit's filler run from its installation and own metal
  shapes where its pattern falls short. Both levels' sign-off runs the kit's density rules.
- `make drc-extra` checks release 1.3's filled top with the kit's extra rules; it has not run
  to its end (see Closed and open).
- Fill cells of four and eight sites are decap cells at both levels (the top's since commit
  27b11ea).
- The top's bench resets the core while a `CH_CFG` write is in its transfer and checks that the
  register reaches the core whole (commit c56b98a, record 24).
- The top's stream carries its L as the prBoundary (commit 78f3c62), so the kit's density deck
  measures the top over the L and not over its bounding box; `make notch-density` judges the
  kit's windows that overlap the notch over their part inside the L.
- No RTL change; the top's pins, outline and abstract are release 1.2's, and no cell of 1.2
  moved, was removed or resized.

## Targets and results

Figures come from record 25's runs in the working build, on the layouts with the re-laid
TopMetal2 straps (top DEF af4789c7..., filled top stream b5f7f924...): each level's sign-off with
the release bars, the top's run with `--record` on power and slack, and `make tapeout-checks`,
with `make fill-timing` run again on the partition's stream without its stray cells (commits
227cd26 to 8ab55c5); none is a clean clone. Those marked *SRAM* rest on the kit's SRAM
Liberty views.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | >= 0 | +0.997 ns | +0.980 ns | sign-off slack (*SRAM*) |
| Hold, fast corner | >= 0 | +0.061 ns | +0.162 ns | sign-off slack |
| Parasitics against sign-off's, every net, every corner | within 0.2% | ratio 1.0000 | ratio 1.0000 | own `make spef-compare` |
| SRAM inputs flagged against switching neighbours | none | | none (30 in 1.2) | own coupling check, fresh session |
| ECO: cells of 1.2 moved, removed, resized | 0 | 0, 0, 0 | 0, 0, 0 | sign-off frozen, goals |
| ECO: cells added, nets rerouted | | 0, 0 | 29, 78 (record 21, before the decap cells) | sign-off frozen |
| Density, kit's rules | pass | pass (TopMetal2 28.63%, Activ 38.59%) | global densities pass over the L (TopMetal2 51.52%, Activ 39.73%); six windows per rule that overlap the notch fail (open) | sign-off drc with density |
| Density windows that overlap the notch, over their part inside the L | 25 to 65% (Activ), 25 to 75% (metals) | | 31.51 to 62.42% (84 window layers) | own `make notch-density` |
| TopMetal2 over each placed partition | 25 to 70% | 28.6% of fill alone | 66.96 to 66.97% with the top's straps | own `make partition-density` |
| DRC main rules, LVS, antenna, with fill | clean | pass | pass, the signed-off partition and the kit's SRAMs as black boxes | sign-off drc, lvs, antenna |
| Core clock insertion, flat | <= 5.1 ns | 1.46 ns | 3.42 ns | sign-off clocks (partition), own flat timing (top) |
| Core clock skew, flat | <= 0.7 ns | 0.25 ns | 0.60 ns | sign-off clocks (partition), own flat timing (top) |
| Setup and hold, flat over both levels | >= 0 | | +0.979 ns / +0.061 ns | own flat timing, worst mode and corner |
| Setup and hold, flat, fill as grounded metal | >= 0 | | +0.965 ns / +0.079 ns | own `make fill-timing` |
| Static IR drop at 1.25 x virus, flat over both levels | 2% per rail | | 0.541% / 0.545% worst | own flat IR run (VDD / VSS) |
| IR hot spots on the flat map | none | | 0 on VDD, 0 on VSS | own hot-spot listing |
| Static IR drop at the virus, each level alone | 0.5% / 1.1% | 0.034% | 0.237% | sign-off ir |
| Power over the sustained virus window | | 31.8 mW | 192.78 mW, each partition at its own run's 31.83 mW | sign-off power |
| Die area (goal at RTL freeze) | 2,020,000 / 20,000,000 um2 | 2,008,149 um2 | 19,891,282 um2 (bounding box) | sign-off goals |
| Accepted rate per channel at the virus | >= 1,485 Mb/s | 1,500 Mb/s | 1,500 Mb/s | bench, test=workload |
| Coverage, lines and branches | >= 90% | 99.0% / 99.3% | 99.2% / 99.1% | sign-off coverage |
| Mutants caught, all and control | >= 26 of 30, 14 of 20 | 26, 18 | 26, 18 | sign-off mutants |
| Memory BIST through the TAP, final netlists | every SRAM's flag | | 20 flags clear; a stuck bit names its SRAM | own `make bist-tap`, `make bist-tap-fault` |

The IR maps of both rails, `doc/images/ir_vdd.png` and `doc/images/ir_vss.png`, are release
1.2's (record 19), drawn before the TopMetal2 straps were laid again; the flat IR run of record
25 reads 0.541% and 0.545% where they show 0.368% and 0.358%, and they were not redrawn. The maps before and
after the hot-spot changes of 1.0 are beside them (record 13).

## Closed and open

Closed: the specification and reference model, the full RTL of both levels, a
self-checking bench of each level (the top's eleven runs and the partition's twelve pass on the
RTL and on both netlists from every start), constraints for the `func`, `shift` and `mbist`
modes, the flow of both levels to merged GDS, the ECOs of releases 1.2 and 1.3 with their
frozen checks, the spare cells, the frozen top pins, parasitics that equal sign-off's on every
net, the 30 SRAM inputs flagged against switching neighbours, density fill of both levels, the
hand-off views with their manifest, the IR hot spots (none on the flat map of either rail), the
memory BIST through the TAP on the final netlists with a stuck-bit run that names its SRAM, the
partition's TopMetal2 density (the top's straps and the partition's fill, record 25), and every
sign-off check of
both levels but the top's density windows over the notch below: the partition signs off with the
release bars, and the top's LVS, levels and `record` checks pass.

Open, with `signoff/pending`:

- The top's density windows that overlap the notch (`drc:rule/AFil.g2` and `drc:rule/M*Fil.h`,
  six windows each). The kit's density deck counts the part of a window outside the
  prBoundary as empty, so a window that overlaps the notch, which the chip's MAC takes and the
  block must leave empty, fails the 25% minimum however full the L is beside it. The rows start
  with 'tool:'. `make notch-density` stands in: it judges each layer of each window that
  overlaps the notch over the window's part inside the L, and all 84 pass (31.51 to 62.42%);
  `make notch-density-fails` sees it fail when the windows are judged whole. Every global
  density and every window inside the L passes the kit's deck (Activ 39.73%, TopMetal2 51.52%,
  record 25). Under the release bars an open row fails, so the top cannot be signed off while
  these rows stand. Record 22 had listed these rows as the tool's while the top's stream still
  lacked its prBoundary, which let the deck judge the whole bounding box; that part was the
  project's own.
- The top's DRC with the kit's extra rules (`make drc-extra`) has not run to its end on release
  1.3's filled layout. With the fill in, each of its parts runs flat on one core for hours and
  holds up to 37 GB. Started beside the top's sign-off in the release run of record 23 it filled
  the machine's memory, and the kernel killed the sign-off (which was then run again alone).
  In record 24 a start beside the record run lost a part to the kernel's memory limit, and a
  start alone on 6 cores had ended only its density part after two hours, with four parts
  running and two waiting. The top's sign-off runs the kit's main and density rules; the extra
  rules last passed on release 1.1's layout, before the fill (record 16).

Known limits that no check covers:

- Survivors within the bars. The partition's bench leaves 4 of 30 mutants in the `all` draw and 2
  of 20 in `control` (record 23). Its four `all` survivors changed no output at its ports in any
  of the twelve runs, compared cycle by cycle in a scratch build: a bank read register without
  reset that every reader takes three cycles after its own read, two mutants that make bank 3
  read while idle, and bank 3's clock gate with its test pin inverted. Its two `control`
  survivors sit in conditions that no input reaches, by reading of the RTL (record 11).
- The top's bench left 4 of 30 and 3 of 20 (record 23). Since commit c56b98a its `resets` run
  catches the `control` survivor in the configuration transfer, and it leaves 4 and 2 (record 24).
  Five of those six changed no output at the top's ports in any of the eleven runs, compared
  change by change in a scratch build. Four drop March operations or hide a failure flag, which
  only a failing SRAM can raise, and the bench's SRAM models never fail. One switches a FIFO
  slice's BIST enable a cycle early, inside the quiet window of its collar. The sixth ends a memory
  BIST run 48 cycles early, between pass and done; the ingress `tready` rises 408 ns sooner in
  the `mbist` run, and nothing else moves. The interface bounds the run's length only from above,
  and the gap that the mutant removes guards the status's crossing to `tck`, which a simulation
  without delays cannot show, so no bench check is written for it.
- The patch generator of release 1.2 finds the changed registers and the nets that it reuses
  by random simulation; only sign-off's equivalence check proves the result (Design review,
  Findings of release 1.2, F5).
- The corners scale the nominal extraction's capacitance as sign-off's do; the spread of wire
  resistance between the kit's corner rules is modelled by neither (Lanier-FEC plan,
  Parasitics and corners). The layout stages' own repairs still time on the router's
  extraction.
- Coupling is analysed only by the layout flow's estimate, which still flags seven nets ahead
  of set or reset pins; coupling delay and noise on timing paths are not analysed. The layout
  flow reads the platform's copy of the bank's views, whose read-data pins carry a zero load
  limit (Design review, Findings of release 1.1, E6).
- Fill against timing is bounded by extracting the fill as grounded metal, not by an
  extraction of floating fill.
- IR drop is static, with ideal sources at the taps.

## Using the repository

| Command | What it does |
|---|---|
| `make` | Release 1.1's layouts from the frozen tree, release 1.2 as an ECO on them in `build/eco/`, then release 1.3 as an ECO on 1.2 with its views, fill and hand-off in `build/tapeout/` (21 min 39 s on 8 threads in the release run of record 23) |
| `make ci` | The test command: both benches, the top's coverage and mutants, placement of both levels, equivalence of the placed partition, early sign-off, floorplan, geometry and four-state checks (746 s in a clean clone of commit 664a54b, with an empty home folder) |
| `make signoff` | Every level from a clean build through the sign-off command (`signoff/*_tapeout.toml`), then the project's own checks on release 1.3 (`make tapeout-checks`: start checksums, LEF comparison, SPEF comparison with sign-off's, coupling check, TopMetal2 over the partitions, density windows over the notch, scan shift, four-state, geometry, flat timing, flat IR, IR hot spots, memory BIST through the TAP with and without a stuck bit, fill against timing); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make tapeout`, `make eco` | Release 1.3, or release 1.2, alone, with views and hand-off |
| `make spef-compare` | The flow's parasitics of each level and corner against those of its last sign-off run, net by net |
| `make fill-timing` | Flat timing at slow and fast with each level's fill extracted as grounded metal |
| `make pin-file-fails`, `make lef-compare-fails`, `make spef-compare-fails`, `make coupling-check-fails`, `make partition-density-fails`, `make notch-density-fails` | See the project's checks fail on a bad input |
| `make drc-extra` | The top's DRC with the kit's extra rules too, on release 1.3's filled layout, in a run of its own (see Closed and open) |
| `make tapeout-pictures` | The README's layout pictures and the IR maps in `doc/images/`, from release 1.3's built layouts |
| `make spare-reports` | The lists of spare cells in `runs/spares`, from release 1.2's layouts |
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
| `flow/` | Layout stages from floorplan to GDS and views, the ECO stages, extraction and fill |
| `scripts/`, `tests/` | The project's own checks |
| `signoff/` | Sign-off configuration of each level for releases 1.1, 1.2 (`*_eco.toml`) and 1.3 (`*_tapeout.toml`), locked limits, open items |
| `runs/` | Table and records of the runs |
| `tools/` | Everything that names a tool of the flow |
