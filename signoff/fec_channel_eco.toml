# Release 1.2 of the partition: release 1.1's layout with spare cells added by an ECO
include = "signoff/fec_channel.limits.toml"
design = "build/eco/src/designs/fec_channel.json"

[files]
synth = "build/fec_channel/synth/synth.v"
def = "build/eco/fec_channel/6_final.def"
gds = "build/eco/fec_channel/6_final.gds"

# Everything of release 1.1 stays but the spare cells, which are new cells in gaps with tied
# inputs and open outputs
[frozen]
start = "build/fec_channel/6_final.def"
keep = ["logic", "clock_tree", "placement", "pins", "pin_order", "outline", "ports"]
except = ["spare_*"]
reason = "spare cells for later metal-only changes are the only cells that the ECO adds"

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

# Targets of the ECO: no cell of release 1.1 moves, changes size or is removed
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
