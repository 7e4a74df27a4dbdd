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

![Routed top level: four partitions in a column on the west edge, the L around the MAC's notch](doc/images/lanier_fec.png)

**Status: not signed off.** Both levels are routed to GDS from one `make`. The top's whole
sign-off run ends SIGNOFF OPEN with every check passed but `levels`, which waits for a
passing run of the partition, and the partition's run is held back by its mutants (25 of 30
caught, bar 26). The RTL is frozen at commit db97099 (see `runs/`).

![Routed partition: four 512x64 banks in the corners, the logic between them](doc/images/fec_channel.png)

## Targets and results

Figures come from the whole sign-off runs of record 10 in `runs/`: the partition's run
(`build/signoff/fec_channel`) on the layout of commit 37136fc with the bench of commit
65af87a, the top's run (`build/signoff/lanier_fec`) on commit 09d53a7, and the project's own
checks on the layout of commit 09d53a7. Those marked *SRAM* rest on the kit's SRAM Liberty
views.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | >= 0 | +0.997 ns | +1.042 ns | sign-off slack (*SRAM*) |
| Hold, fast corner | >= 0 | +0.061 ns | +0.142 ns | sign-off slack |
| Core clock insertion, flat | <= 5.1 ns | 1.46 ns | 3.20 ns | sign-off clocks (partition), own flat timing (top) |
| Core clock skew, flat | <= 0.7 ns | 0.25 ns | 0.37 ns | sign-off clocks (partition), own flat timing (top) |
| Utilization, by the plan's definition | 52% / 54% | 51.9% floorplan, 54.7% routed | 54.0% floorplan | floorplan check, sign-off placement |
| Channels between partitions | <= 30 um | | 30.00 um | own geometry check |
| Static IR drop at 1.25 x virus, flat over both levels | 2% per rail | 0.137% / 0.111% inside (share 0.625%) | 0.436% / 0.400% worst (top share 1.375%) | own flat IR run (VDD / VSS) |
| Static IR drop at the virus, each level alone | 0.5% / 1.1% | 0.030% | 0.166% | sign-off ir |
| Power at the virus | | 30.8 mW | 186.3 mW with four partitions | sign-off power |
| Accepted rate per channel at the virus | >= 1,485 Mb/s | | 1,500 Mb/s | bench, test=workload |
| First egress beat after first ingress handshake | <= 12 cycles | | 8 cycles | bench, test=latency |
| Synthesized cells (ceiling 1.5 x locked) | 52,500 / 36,000 | 21,303 | 32,417 | sign-off size |
| Coverage, lines and branches | >= 90% | 99.0% / 99.3% | 99.2% / 99.1% | sign-off coverage |
| Mutants caught | >= 85% | 83.3% (open) | 86.7% | sign-off mutants |
| DRC, LVS, antenna | clean | pass | pass | sign-off drc, lvs, antenna |
| Setup and hold, flat over both levels | >= 0 | | +0.992 ns / +0.074 ns | own flat timing, worst mode and corner |

The IR maps of both rails from the flat run are in `doc/images/ir_vdd.png` and
`doc/images/ir_vss.png`.

## Closed and open

Closed: the specification and reference model, the full RTL of both levels, a self-checking
bench whose eleven runs pass on the RTL and on both netlists from every start, constraints for
the `func`, `shift` and `mbist` modes, the flow of both levels to merged GDS and hand-off
views, and every sign-off check of both levels but the two below. The project's own checks
pass on the final layout: scan shift through all nine top chains and the four partition
chains, the four-state reset check, the floorplan and geometry checks, flat timing over both
levels in every mode and corner, and the flat IR run.

`make signoff` in a clean clone of commit 7f77c59 rebuilt both levels and ran the command and
the project's checks in 65 minutes: the partition ended SIGNOFF OPEN (28 checks passed, mutants
open), the top SIGNOFF OPEN (30 passed, levels open), with every recorded figure within its
2% of `runs/signoff.csv`, and every own check passed with the figures above.

Open (each with its figure in `signoff/pending`):

- Partition mutants, 25 of 30 caught against a bar of 26. The five survivors change no
  output of the top in any run: two registers without reset that are read only under a valid
  flag, two mutants that make bank 3 read while idle, and a clock gate whose test pin is
  inverted, which only keeps its clock running.
- The top's `levels` check, which needs a passing run of the partition.

## Using the repository

| Command | What it does |
|---|---|
| `make` | Synthesis, layout and hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of both levels, in about three minutes |
| `make ci` | The test command: bench with coverage and mutants, placement of both levels, equivalence of the placed partition, early sign-off, floorplan, geometry and four-state checks (914 s in a clean clone of commit 7f77c59) |
| `make signoff` | Every level from a clean build through the sign-off command, then the project's own checks (scan shift, four-state, geometry, flat timing, flat IR) |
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
