# Release 1.3 of the partition: release 1.2's layout with decap cells in place of most fill cells,
# and density fill in its stream
include = "signoff/fec_channel.limits.toml"
design = "build/eco/src/designs/fec_channel.json"

[files]
synth = "build/fec_channel/synth/synth.v"
def = "build/tapeout/fec_channel/6_final.def"
gds = "build/tapeout/fec_channel/6_final.gds"

# The ECO changes no cell, net or wire of release 1.2. Fill cells of four and eight sites become
# decap cells of the same width, which carry the Activ that the kit's density rules ask, and
# density fill lies in the stream alone.
[frozen]
start = "build/eco/fec_channel/6_final.def"
keep = ["netlist", "logic", "clock_tree", "placement", "pins", "pin_order", "outline", "ports"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "fill cells become decap cells of the same width for Activ density, so base_layers cannot hold; density fill goes into the stream alone"

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/fec_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/fec_channel.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/eco/src/constraints/fec_channel.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# Budgets at the boundary, 40% of the period on each side in every mode
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "mbist"]
reason = "raw reset, asserted asynchronously and released through the partition's reset synchronizer"

[decks]
density = true

# Targets of the ECO: nothing of release 1.2 changes
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
