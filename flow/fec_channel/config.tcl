# Channel partition settings

# Macros
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist}
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist

# Floorplan
# The core is two banks wide plus a channel between them; its height follows from the
# synthesized area (scan flops counted) at the target utilization.
set target_utilization 0.52
set utilization_tolerance 0.03
set core_margin 10.08
set bank_channel 50.4
set bank_keepout 5.04
set west_pins {in_tdata* in_tkeep* in_tlast in_tuser* in_tvalid in_tready}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Timing
# Raw resets are bounded by a maximum delay and carry no port delay.
set asynchronous_inputs {core_rst_n}

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5

# Power grid.
# The TopMetal1 straps are also the top's only vertical metal over the partition column, so
# they take 60% of the layer (TM1.d allows 70%). The via stacks to the rails are as wide as
# a 4 um strap.
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 15.0
set via_strap_width 4.0
set strap_pitch 50.4
set bank_strap_layer Metal5
set bank_strap_width 2.0
set bank_strap_pitch 12.0
set supply_pin_layer TopMetal1

# Scan
set scan_chains 4
set scan_exclude {}
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Placement
set place_density 0.60

# Spare cells.
# Release 1.1 holds 26,806 logic cells without fill, so 22 groups of 12 cells give 1%. Sixteen
# groups stand over the MAC array and three along each bank row's pin edge.
set spare_mix {
  sg13g2_dfrbpq_1 2 sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2
  sg13g2_mux2_1 1 sg13g2_a22oi_1 1 sg13g2_buf_2 1
}
set spare_sites {
  520 400  700 400  880 400  1060 400
  520 580  700 580  880 580  1060 580
  520 760  700 760  880 760  1060 760
  520 920  700 920  880 920  1060 920
  270 212  820 212  1370 212
  270 1002  820 1002  1370 1002
}
