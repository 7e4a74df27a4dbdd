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

The picture is the routed top of release 1.4, drawn from its layout by the picture step of
`make release14-pictures`: the four partitions (magenta) in a column on the west edge, the
four egress FIFO SRAMs (cyan) under the notch that holds the MAC, the standard-cell regions
(grey dots, fill hidden) in the strip, the band and the egress corner, and the signal pins on
the edges. The partition's own picture is `doc/images/fec_channel.png` (its four banks in
cyan). `doc/images/topmetal2_partition_corner.png` shows TopMetal2 over the southwest corner
of the southern partition in release 1.4's filled top stream (drawn by `make
topmetal2-picture`): the top's straps in blue, the west feed's fingers ending 250 um into the
column, and the partition's fill squares in orange in every band between the straps, over the
TopMetal1 in grey.

**Status: release 1.4, commit 52ffd3c (the last that changes what is built or judged), not signed off.**
Record 26 (runs in the working build, not a clean clone) mends four faults of release 1.3 at
the ports, all in the top's RTL, and lays the top out again with release 1.3's partition; the
partition's sign-off with the release bars ended SIGNOFF PASS. Record 27 moves the slew stage's
buffers to the mouths of the channel that their net crosses and sets the two clock buffers of
the flat IR map's hot spots over their straps, so that the project's fill-bound timing and
hot-spot checks pass. Record 28 changes no layout. It makes the crossing probes a listed check,
plants three faults in the top's sign-off, and runs that sign-off with the release bars again:
SIGNOFF FAIL after 2 h 50 min with 32 checks passed, where only the DRC fails, on the kit's
density windows that overlap the notch (the two 'tool:' rows below, tried again and
unchanged). LVS, levels, goals, faults, record and every other check pass. A clean clone of
commit 52ffd3c rebuilt every layout byte for byte, but the sign-off ran in the working build.
The partition's DRC with the kit's extra rules passes on its released stream; the top's has not
run to its end on release 1.3 or 1.4.

Release 1.4's top is a new run of the frozen flow on release 1.4's sources, followed by the
spares and tape-out stages of releases 1.2 and 1.3 and a slew repair; its partition is release
1.3's, an ECO on release 1.2's layouts, which `make` rebuilds first, as it rebuilds release 1.1
(commit 6fdf4df) from the frozen tree in `rtl/`, `flow/` and `constraints/`. The RTL and test
changes of releases 1.2 and 1.4 are the patches in `eco/` and `eco/release14/` (Lanier-FEC
plan, Release 1.2 as an ECO, Release 1.3 as a tape-out ECO, and Release 1.4 as a new run of
the top). Release 1.3 is commit b5981fb, release 1.2 commit 7738663 and release 1.0 commit
96e839c; records 16, 19, 22 and 26 say how to rebuild them. The scripts of release 1.3's
tape-out ECO run again as stages of release 1.4's top, and `make` still rebuilds the top of
releases 1.1 to 1.3, whose abstract and layouts the checks compare with.

Changes since 1.3 (records 26 and 27):

- A channel disabled as its mapper starts a packet, or while the packet's ADU waits at the
  partition behind a held repair, takes the whole packet and sends it. The framer alone applies
  the enable at the mapper's packet boundary, and the top ties each partition's `cfg_enable`
  to 1.
- The 638 registers that hold a word for another clock have no reset, so that a reset of the
  sending side never tears a word while the other side takes it: the configuration bundle and
  counter select on `pclk`, the counter and BIST snapshot on `core_clk`, and the TAP's
  functional-pass choice on `tck`.
- A BIST start drops done at once, and pass and the failure flags keep the last run's values
  for 48 `core_clk` cycles more, so that a TAP capture that shows done shows the result of the
  run that set it.
- The top's bench has three more runs, `disable`, `crossings` and `bist_status`, which fail on
  release 1.3's RTL.
- The top is laid out again (`make release14`); its pins, outline and abstract equal release
  1.3's (`make lef-compare`). Its tape-out stage buffered 20 FIFO SRAM inputs, and a new stage
  (`flow/slew_eco.tcl`) buffers the one pin that the hand-off's extraction found over its slew
  limit, where the router's extraction had passed it, with a buffer at each mouth of the
  channel through which its net crosses the partition column. The same stage sets the two clock
  buffers of the flat IR map's hot spots over their supply straps (record 27).
- The integration notes give release 1.4's `core_clk` insertion, skew and mean from its flat
  timing, and the interface text is corrected in twelve places.

## Targets and results

Figures come from runs in the working build, none a clean clone: the partition's sign-off with
the release bars on release 1.3's layouts (record 26, partition DEF 6be180aa..., stream
347a9be0...), and the top's on release 1.4's layout with the project's own checks on release
1.4 (layout of record 27, built at commit 53f5d03; sign-off and checks of record 28 at
commit 52ffd3c; top DEF f0f585f1..., filled stream cdd1861a...). Those marked *SRAM* rest on the
kit's SRAM Liberty views.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | >= 0 | +0.997 ns | +1.524 ns | sign-off slack (*SRAM*) |
| Hold, fast corner | >= 0 | +0.061 ns | +0.129 ns | sign-off slack |
| Slew, capacitance and fanout | within limits | pass | pass | sign-off electrical |
| Parasitics against sign-off's, every net, every corner | within 0.2% | ratio 1.0000 | ratio 1.0000 | own `make spef-compare` |
| SRAM inputs flagged against switching neighbours | none | | none on the final layout (20 buffered) | own `make coupling-check`, fresh session |
| Tape-out and slew stages: cells of the start moved, removed, resized | 0 but those listed | 0, 0, 0 | 4 listed (2 clock buffers over their straps, 2 cells that give way), 0, 0 | sign-off frozen, goals |
| Density, kit's rules | pass | pass (TopMetal2 28.63%, Activ 38.59%) | global densities pass over the L (TopMetal2 51.52%, Activ 39.71%); six windows per rule that overlap the notch fail (open) | sign-off drc with density |
| Density windows that overlap the notch, over their part inside the L | 25 to 65% (Activ), 25 to 75% (metals) | | 31.49 to 62.78% (84 window layers) | own `make notch-density` |
| TopMetal2 over each placed partition | 25 to 70% | 28.6% of fill alone | 66.96 to 66.97% with the top's straps | own `make partition-density` |
| DRC main rules, LVS, antenna, with fill | clean | pass | pass, the signed-off partition and the kit's SRAMs as black boxes | sign-off drc, lvs, antenna |
| Core clock insertion, flat, slow | <= 5.1 ns | 1.46 ns | 3.57 ns | sign-off clocks (partition), own flat timing (top) |
| Core clock skew, flat, slow | <= 0.7 ns | 0.25 ns | 0.54 ns | sign-off clocks (partition), own flat timing (top) |
| Setup and hold, flat over both levels | >= 0 | | +0.997 ns / +0.061 ns | own flat timing, worst mode and corner |
| Setup and hold, flat, fill as grounded metal | >= 0 | | +0.976 ns / +0.079 ns; no pin over its slew or load limit | own `make fill-timing` |
| Static IR drop at 1.25 x virus, flat over both levels | 2% per rail | | 0.569% / 0.564% worst | own flat IR run (VDD / VSS) |
| IR hot spots on the flat map | none | | none on either rail | own hot-spot listing |
| Static IR drop at the virus, each level alone | 0.5% / 1.1% | 0.034% | 0.242% (2.91 mV) | sign-off ir |
| Power over the sustained virus window | | 31.8 mW | 192.67 mW, each partition at its own run's 31.83 mW | sign-off power |
| Die area (goal at RTL freeze) | 2,020,000 / 20,000,000 um2 | 2,008,149 um2 | 19,891,282 um2 (bounding box) | sign-off goals |
| Accepted rate per channel at the virus | >= 1,485 Mb/s | 1,500 Mb/s | 1,500 Mb/s | bench, test=workload |
| Coverage, lines and branches | >= 90% | 99.0% / 99.3% | 99.2% / 99.1% | sign-off coverage |
| Mutants caught, all and control | >= 26 of 30, 14 of 20 | 26, 18 | 26, 19 | sign-off mutants |
| Memory BIST through the TAP, final netlists | every SRAM's flag | | 20 flags clear; a stuck bit names its SRAM | own `make bist-tap`, `make bist-tap-fault` |

The IR maps of both rails, `doc/images/ir_vdd.png` and `doc/images/ir_vss.png`, are release
1.4's, drawn by the flat IR run of record 27 with the power of the top's release run; the maps
before and after the hot-spot changes of 1.0 are beside them (record 13).

## Closed and open

Closed: the specification and reference model, the full RTL of both levels, a
self-checking bench of each level (the top's twelve runs and the partition's twelve pass on
the RTL and on both netlists from every start), constraints for the `func`, `shift` and
`mbist` modes, the flow of both levels to merged GDS, the ECOs of releases 1.2 and 1.3 with
their frozen checks, release 1.4's mends with a bench run that fails without each, the held
crossing words' stability under reset in the crossing probes (`make crossing-probes`, which a
snapshot or select that resets again fails while the bench at its ports passes), three faults
that the top's sign-off plants and catches (record 28), the new run
of the top with its spares, tape-out and slew stages, the spare cells, the frozen top pins,
parasitics that equal sign-off's on every net, the SRAM inputs flagged against switching
neighbours, density fill of both levels, fill against timing and slew, the IR hot spots, the
hand-off views with their manifest, the memory BIST through the TAP on the final netlists with
a stuck-bit run that names its SRAM, the partition's TopMetal2 density and its DRC with the
kit's extra rules on its released stream (record 27), and every sign-off check of both levels
but the top's density windows over the notch below: the partition signs off with the release
bars, and the top's LVS, levels and other checks pass (32 checks passed in the whole run of
record 28).

Open, with `signoff/pending`:

- The top's density windows that overlap the notch (`drc:rule/AFil.g2` and `drc:rule/M*Fil.h`,
  six windows each). The kit's density deck counts the part of a window outside the
  prBoundary as empty, so a window that overlaps the notch, which the chip's MAC takes and the
  block must leave empty, fails the 25% minimum however full the L is beside it. The rows start
  with 'tool:'. `make notch-density` stands in: it judges each layer of each window that
  overlaps the notch over the window's part inside the L, and all 84 pass (31.49 to 62.78%);
  `make notch-density-fails` sees it fail when the windows are judged whole. Every global
  density and every window inside the L passes the kit's deck (Activ 39.71%, TopMetal2 51.52%). Under the
  release bars an open row fails, so the top cannot be signed off while these rows stand.
- The top's DRC with the kit's extra rules (`make drc-extra`) has not run to its end on release
  1.3's or 1.4's filled layout. With the fill in, each of its parts runs flat on one core for
  hours and holds up to 37 GB, so it needs the machine alone for five to six hours. The top's
  sign-off runs the kit's main and density rules; the extra rules last passed on release 1.1's
  layout, before the fill (record 16).

Known limits that no check covers:

- Survivors within the bars. The partition's bench leaves 4 of 30 mutants in the `all` draw and 2
  of 20 in `control` (record 23). Its four `all` survivors changed no output at its ports in any
  of the twelve runs, compared cycle by cycle in a scratch build: a bank read register without
  reset that every reader takes three cycles after its own read, two mutants that make bank 3
  read while idle, and bank 3's clock gate with its test pin inverted. Its two `control`
  survivors sit in conditions that no input reaches, by reading of the RTL (record 11).
- The top's bench on release 1.4 leaves 4 of 30 in the `all` draw and 1 of 20 in `control`
  (records 26 and 27, the same survivors). Three `all` survivors and the `control` one sit where only a failing SRAM shows:
  a March state bit of the banks' controller stuck in `MARCH`, a bank collar in partition 2
  whose quiet window never ends, bit 3 of the status synchronizer to `tck` (a failure flag)
  stuck at 0, and, in `control`, bank 0's request for the BIST port in partition 1 stuck at 0;
  the bench's SRAM models never fail. The fourth switches a FIFO slice's BIST enable during
  the settle count of its collar, inside the quiet window around the switch.
  Each was put into a scratch copy of release 1.4's RTL and run through all twelve runs with
  every output port traced. No trace differed from the unchanged RTL's, though four of the
  changes were seen to act inside the design in the three runs that start the BIST, and the
  fifth has nothing to hold at 0, since no SRAM model fails (record 28).
- The patch generator of release 1.2 finds the changed registers and the nets that it reuses
  by random simulation; only sign-off's equivalence check proves the result (Design review,
  Findings of release 1.2, F5).
- The corners scale the nominal extraction's capacitance as sign-off's do; the spread of wire
  resistance between the kit's corner rules is modelled by neither (Lanier-FEC plan,
  Parasitics and corners). The layout stages' own repairs still time on the router's
  extraction; only release 1.4's slew stage reads the hand-off's, and for slew alone.
- Coupling is analysed only by the layout flow's estimate, which still flags six nets ahead
  of set or reset pins; coupling delay and noise on timing paths are not analysed. The layout
  flow reads the platform's copy of the bank's views, whose read-data pins carry a zero load
  limit (Design review, Findings of release 1.1, E6).
- Fill against timing is bounded by extracting the fill as grounded metal, not by an
  extraction of floating fill.
- IR drop is static, with ideal sources at the taps.

## Using the repository

| Command | What it does |
|---|---|
| `make` | Release 1.1's layouts from the frozen tree, release 1.2 as an ECO on them in `build/eco/`, release 1.3 as an ECO on 1.2 in `build/tapeout/`, then release 1.4's top laid out again in `build/release14/` with release 1.3's partition, with views, fill and hand-off (20 min 45 s on 8 threads to release 1.3 in record 26, and about 42 min more for release 1.4's four steps of the top; in a clean clone of commit 52ffd3c beside a sign-off run, 5,610 s with 47 min of it stopped, and every layout equal byte for byte, record 28) |
| `make ci` | The test command: both benches (the top's on release 1.4's sources), the top's coverage and mutants, placement of both levels, equivalence of the placed partition, early sign-off, floorplan, geometry and four-state checks, the crossing probes, and the failing runs of the four-state check and the probes (1,562 s in a clean clone of commit 52ffd3c, with a home folder of its own, record 28) |
| `make signoff` | Every level from a clean build through the sign-off command (`signoff/fec_channel_tapeout.toml`, `signoff/lanier_fec_release14.toml`), then the project's own checks on release 1.4 (`make release14-checks`: start checksums, LEF comparison, SPEF comparison with sign-off's, coupling check on the final top and its failing run, TopMetal2 over the partitions, density windows over the notch, scan shift, four-state, geometry, flat timing, flat IR, IR hot spots, memory BIST through the TAP with and without a stuck bit, fill against timing, crossing probes, and the failing runs of the four-state check and the probes); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make release14`, `make tapeout`, `make eco` | Release 1.4, 1.3 or 1.2 alone, with views and hand-off |
| `make spef-compare` | The flow's parasitics of each level and corner against those of its last sign-off run, net by net |
| `make fill-timing` | Flat timing at slow and fast with each level's fill extracted as grounded metal |
| `make coupling-check` | The layout flow's coupling analysis on the top's final layout, in a session of its own; fails on any flagged input of a block |
| `make crossing-probes` | The top bench's `crossings` run with the crossing probes bound in, on release 1.4's sources; fails on any probe violation |
| `make pin-file-fails`, `make lef-compare-fails`, `make spef-compare-fails`, `make coupling-check-fails`, `make partition-density-fails`, `make notch-density-fails`, `make crossing-probes-fails`, `make xprop-fails` | See the project's checks fail on a bad input |
| `make drc-extra` | The top's DRC with the kit's extra rules too, on release 1.4's filled layout, in a run of its own (see Closed and open) |
| `make release14-pictures`, `make tapeout-pictures` | The README's layout pictures and the IR maps in `doc/images/`, from release 1.4's or 1.3's built layouts |
| `make spare-reports` | The lists of spare cells in `runs/spares`: the partition's from release 1.2's layout, which 1.3 and 1.4 keep, and the top's from release 1.4's |
| `make model` | The Python reference model's self-test |

The project needs the machine's `signoff` command (the project's sign-off), the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD, KLayout and Verilator, and the synthesis, layout, simulation and equivalence
tools named in the tool notes in `tools/`, which also give their versions and which tool runs
each step. `build/` is a working folder and is never committed.

| Folder | Contents |
|---|---|
| `doc/` | Lanier-FEC interfaces (the specification), the plan, the design review, integration notes |
| `rtl/` | SystemVerilog, one module per file, as frozen for release 1.1 |
| `eco/` | Release 1.2's changes of RTL, constraints and tests, and release 1.4's in `eco/release14/`, as patches that make applies to a copy |
| `tb/` | Top-level testbench and its SystemVerilog reference model; `tb/unit/` unit benches |
| `model/` | Python reference model; `tests/cases/` holds its generated vectors and the checks' bad inputs |
| `constraints/` | SDC of each level, by clock and interface, for every mode |
| `flow/` | Layout stages from floorplan to GDS and views, the ECO stages, extraction and fill |
| `scripts/`, `tests/` | The project's own checks |
| `signoff/` | Sign-off configuration of each level for releases 1.1, 1.2 (`*_eco.toml`), 1.3 (`*_tapeout.toml`) and 1.4 (the partition's 1.3 configuration and `lanier_fec_release14.toml`), locked limits, open items |
| `runs/` | Table and records of the runs |
| `tools/` | Everything that names a tool of the flow |
