# Release 1.4 of the top: the RTL mends of eco/release14/, laid out again from synthesis with
# release 1.3's partition, then given its spares and the tape-out stage of release 1.3: a buffer
# at each SRAM input that switching neighbours could slow past its limit, decap cells in place
# of most fill cells, the TopMetal2 supply straps at one offset over every partition, and
# density fill in its stream
include = "signoff/lanier_fec.limits.toml"
design = "build/release14/src/design.json"

# The flat layout of the top holds about 115,000 cells
patience = 3

[files]
synth = "build/release14/run/lanier_fec/synth/synth.v"
def = "build/release14/lanier_fec/6_final.def"
gds = "build/release14/lanier_fec/6_final.gds"

# The tape-out stage on the layout with its spares. It buffers the FIFO SRAM inputs that
# switching neighbours could slow past their limit, beside their pins, since their drivers' own
# edges are too slow for the pins and no change of metal alone cures them, so the cells and
# connections of the start (base_layers, netlist) cannot stay as they were. Fill cells also
# become decap cells for Activ density, and the TopMetal2 straps and their TopVia2 arrays are
# laid again, so that each partition can fill TopMetal2 between them. Every cell of the start
# keeps its place, size and logic.
[frozen]
start = "build/release14/spares/lanier_fec/6_final.def"
keep = ["logic", "clock_tree", "placement", "pins", "pin_order", "outline", "ports"]
except = ["clkbuf_leaf_268_core_clk", "clkbuf_5_0_0_pclk", "crossing55228", "u_egress_fifo.g_slice[1].u_collar.command_addr[6]$_DFF_PP0_"]
reason = "the FIFO SRAM inputs that the coupling analysis flags get a buffer beside the pin, fill cells become decap cells, the TopMetal2 supply straps and their TopVia2 arrays are laid again at one offset over the partitions, and density fill goes into the stream alone; the slew stage sets the two clock buffers of the flat IR map's hot spots over their TopMetal1 strap pairs, in their rows, and the two cells that they overlapped there give way"

[[mode]]
name = "func"
sdc = ["build/release14/src/constraints/lanier_fec.sdc"]

[[mode]]
name = "shift"
sdc = ["build/release14/src/constraints/lanier_fec.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/release14/src/constraints/lanier_fec.sdc"]

# Power over the sustained virus window of the workload run, all four channels at line rate
[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "fec_channel"
lef = "build/tapeout/fec_channel/views/fec_channel.lef"
gds = "build/tapeout/fec_channel/6_final.gds"
lib = { slow = "build/tapeout/fec_channel/views/fec_channel_slow.lib", typical = "build/tapeout/fec_channel/views/fec_channel_typical.lib", fast = "build/tapeout/fec_channel/views/fec_channel_fast.lib" }
report = "build/signoff/fec_channel_tapeout/report.json"

# The TDO output enable takes TDO's budget in every mode
[[timing.port]]
name = ["tdo_oe"]
output_ns = [0.0, 45.0]

# Scan ports carry nothing outside shift, where the locked 40% applies. In func and mbist
# they get 10% of the period outside, because a chain may end far from its pin.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The main rules and density only: the extra rules take over an hour on a die of this size,
# and make drc-extra runs them on their own
[decks]
extra_rules = false
density = true

# Crossings between the three asynchronous clocks

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "raw resets, asserted asynchronously and released through each domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["control_stage", "u_core_reset_sync.held"]
modes = ["func", "mbist"]
reason = "the core's reset (the synchronized reset ANDed with its control-region stage) is taken into the pclk domain through a reset synchronizer, so that STATUS[0] and pslverr see it"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP directly; trst_n is released at a falling edge of tck, as the specification requires"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.core_ack", "u_cfg_sync.core_loaded", "u_cfg_sync.core_read_ack", "u_cfg_sync.read_request", "u_cfg_sync.request", "u_jtag_tap.core_ack", "u_jtag_tap.start_request"]
reason = "request and acknowledge bits of the configuration, counter-read and BIST handshakes, each through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_sequencer.status"]
reason = "BIST status bits, each through sync_2ff to tck; pass and the failure bits change at least 48 core_clk cycles (over four tck periods) before done rises and after it falls, so a capture that shows done shows the pass and failure bits of the run that set it"

[[crossing]]
scheme = "qualified"
from = ["u_jtag_tap.start_functional", "u_cfg_sync.core_hold_counter", "u_cfg_sync.core_hold_bist", "u_cfg_sync.hold_ts_step", "u_cfg_sync.hold_stall_limit", "u_cfg_sync.hold_source_ssrc", "u_cfg_sync.hold_source_pt", "u_cfg_sync.hold_repair_ssrc", "u_cfg_sync.hold_repair_pt", "u_cfg_sync.hold_ratio", "u_cfg_sync.hold_select", "u_cfg_sync.hold_flow_id", "u_cfg_sync.hold_enable", "u_cfg_sync.hold_dt", "u_cfg_sync.hold_clear", "u_cfg_sync.hold_bist", "u_cfg_sync.hold_functional"]
reason = "configuration, counter and BIST words held stable by the sending side from request to acknowledge, loaded on the synchronized request; the held registers have no reset, so no reset of the sending side changes them while the other side loads them"

# Targets of the tape-out and slew stages: no cell of the start changes size or is removed, and
# none moves but the four that [frozen] lists under except (two clock buffers set over their
# supply straps and the two cells that give way to them)
[[goal]]
figure = "cells_moved"
max = 4

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Bad inputs of the project's own checks on release 1.4's sources: a held crossing word that
# resets again, which the bench passes at its ports and only the crossing probes see, and pslverr
# without its reset, which the four-state check must see
[[fault]]
name = "snapshot_reset"
build = "patch -s -d build/release14/src -p0 < tests/cases/probes_snapshot_reset.patch"
command = "make SRC=build/release14/src CHECKS=build/release14/checks crossing-probes"
says = "u_snapshot_probe"

[[fault]]
name = "select_reset"
build = "patch -s -d build/release14/src -p0 < tests/cases/probes_select_reset.patch"
command = "make SRC=build/release14/src CHECKS=build/release14/checks crossing-probes"
says = "u_select_probe"

[[fault]]
name = "pslverr_unreset"
build = "patch -s -d build/release14/src -p0 < tests/cases/xprop_unreset_pslverr.patch"
command = "make SRC=build/release14/src CHECKS=build/release14/checks xprop"
says = "xprop: FAIL"
