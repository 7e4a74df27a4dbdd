include = "signoff/fec_channel.limits.toml"
design = "designs/fec_channel.json"

[files]
synth = "build/fec_channel/synth/synth.v"
def = "build/fec_channel/6_final.def"
gds = "build/fec_channel/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_channel.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fec_channel.sdc"]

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
