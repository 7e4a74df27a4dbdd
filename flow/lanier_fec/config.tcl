# Top-level settings

# Macros and partitions
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist}
set fifo_master RM_IHPSG13_2P_256x32_c2_bm_bist
set partition_master fec_channel

# Partition views.
# The placed abstract of this build serves until the partition is routed. FLOW_PARTITION_VIEWS
# names the folder of its routed views instead, whose layout lies in the folder above.
set partition_views [file dirname $build]/fec_channel/abstract
if {[info exists ::env(FLOW_PARTITION_VIEWS)]} {
  set partition_views $::env(FLOW_PARTITION_VIEWS)
}
set partition_lef $partition_views/fec_channel.lef
set partition_lib $partition_views/fec_channel_slow.lib
set partition_gds [file dirname $partition_views]/6_final.gds

# Floorplan
# The die is an L around the MAC, which takes the northeast third of width and height. The
# partitions stand in one column behind a strip along the west edge that holds the ingress
# framers. Channels 0 and 1, which enter on the south edge, take the two southern places.
set partitions {u_channel3 u_channel2 u_channel0 u_channel1}
set target_utilization 0.54
# The outline joined the targets at RTL freeze: the die width that release 1.0 found from the
# frozen RTL's synthesis. A later synthesis may come out a little smaller, which would move
# the notch and the pins on it; it must never need more.
set frozen_die_width 3915.36
set utilization_tolerance 0.03
set notch_share [expr {1.0 / 3.0}]
set core_margin 45.36
set strip_width 200.16
set south_entry {u_channel0 u_channel1}
set strip_cells {
  u_channel0 {g_channel\[0\].u_ingress_framer.*}
  u_channel1 {g_channel\[1\].u_ingress_framer.*}
  u_channel2 {g_channel\[2\].u_ingress_framer.*}
  u_channel3 {g_channel\[3\].u_ingress_framer.*}
}
# Each framer stands at the end of its partition's span next to the corridor by which its
# configuration crosses the column: the core margin at either end or the channel above.
set framer_ends {u_channel3 north u_channel2 north u_channel0 north u_channel1 south}
set framer_span 600.0
set configuration_span 302.4
set configuration_width 100.8
set partition_channel 30.0
set fifo_gap 20.16
set fifo_below_notch 201.6
set macro_keepout 10.08
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Pins.
# Every port takes the place that the pin file gives it, written from the abstract of release
# 1.1, so that a new synthesis moves no pin. FLOW_PIN_FILE names another file. Without a pin
# file the pins are placed by edge as below.
set pin_file $flow_dir/$level/pins.txt
if {[info exists ::env(FLOW_PIN_FILE)]} {
  set pin_file $::env(FLOW_PIN_FILE)
}

# Pins, by edge
set west_pins {ing2_* ing3_* apb_* pclk presetn tck trst_n tms tdi tdo tdo_oe}
set south_pins {ing0_* ing1_* core_clk core_rst_n scan_* test_mode}
set notch_pins {eg_*}

# Timing
# Raw resets are bounded by a maximum delay and carry no port delay.
set asynchronous_inputs {core_rst_n presetn trst_n}

# Routing
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set clock_min_routing_layer Metal4

# Power grid.
# TopMetal2 carries the current across the die, so its straps take 65% of the layer (TM2.d
# allows 70%) and keep 10.5 um between the rails. The TopMetal1 straps only feed the rails
# between two TopMetal2 straps; their pitch bounds the drop along the Metal1 rails, which
# grows with its square, in the rows of strong drivers at the corridor mouths.
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 3.0
set strap_pitch 25.2
set strap_spacing 2.0
set rail_end 1.0
# Clock buffers go over a strap pair within two strap pitches, at least 10 um apart along it
set clock_buffer_reach 2
set clock_buffer_gap 10.0
set top_strap_layer TopMetal2
set top_strap_width 19.5
set top_strap_pitch 60.0
set fifo_strap_layer Metal5
set fifo_strap_width 2.0
set fifo_strap_pitch 12.0

# Ring and taps.
# The core margin is wider than the ring needs, since the margins above and below the
# partition column are corridors for the nets that cross it. The ring keeps to the outer
# part of the margin, so that every tap lies within 30 um of its edge of the die. TopMetal2
# lines wider than 5 um keep 5 um apart over a common run of more than 50 um (TM2.bR), so
# the two rails' rings do too.
# All five taps of each rail stand on the west edge, beside the partition column that draws
# four fifths of the current; the south edge faces only the band, and TopMetal1 alone could
# carry a south tap's current up it. The feed around each tap spreads its 0.1 A over 400 um of
# the edge before the current crosses the strip. The spine keeps under 35 um, since wider
# plates need slits.
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 15.0
set supply_taps 5
set tap_length 60.0
set feed_height 400.0
set feed_spine 30.0
set feed_finger 25.0
set feed_gap 5.0
set feed_reach 250.0

# Scan
# Chains 0 to 7 shift on core_clk and take two partition chains each, chain 8 shifts on pclk.
# The TAP and its reset synchronizer stay out of scan.
set scan_chains 9
set partition_chains 4
set scan_exclude {u_jtag_tap.* u_tap_reset_sync.*}
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Placement
set place_density 0.60

# Spare cells.
# Release 1.1 holds 49,233 logic cells without fill and partitions, so 41 groups of 12 cells
# give 1%. Eight groups stand in the strip beside the framers, five at the corridor mouths on
# the band's west edge, eleven in the band's logic, three beside the JTAG TAP, four beside
# the APB registers and ten around the egress FIFO below the notch.
set spare_mix {
  sg13g2_dfrbpq_1 2 sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2
  sg13g2_mux2_1 1 sg13g2_a22oi_1 1 sg13g2_buf_2 1
}
set spare_sites {
  140 200  140 450  140 2150  140 2450  140 3300  140 3600  140 4550  140 4900
  1945 120  1945 1285  1945 2540  1945 3795  1945 4900
  2250 1950  2450 2100  2350 2300  2450 2500  2250 2550  2350 2750
  2250 2950  2400 3150  2200 3300  2500 3300  2050 3250
  1980 2270  2130 2240  2060 2340
  1950 2600  2150 2650  1950 2900  2150 2850
  2350 3050  2700 2700  3000 2750  3300 2750  3650 2750
  2700 3240  3100 3240  3500 3240  3800 3240  2550 2600
}
