# Top-level routing

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl
source $flow_dir/top_corners.tcl

# Count the overflow in the router's final congestion table
proc route_overflow {text} {
  set table [string range $text [string last "Final congestion report" $text] end]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $table -> horizontal vertical total]} {
    error "no congestion table in the global route's output"
  }
  return $total
}

# Count the violations in a detailed route's report
proc route_violations {report} {
  if {![file exists $report]} {
    error "no violation report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# Start from the tree, or from the global route when FLOW_RESUME names it
set start 4_cts
if {[info exists ::env(FLOW_RESUME)]} {
  set start $::env(FLOW_RESUME)
}
if {$start ni {4_cts 5_1_grt}} {
  error "route: cannot start from $start"
}
open_stage $start

# Put a diode beside each partition input.
# The router's antenna check counts no gate area behind a partition's pins, so a net that
# ends on one can break the antenna rule unseen. Sign-off found one such net on Metal4.
if {$start eq "4_cts"} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set offset [expr {2 * [$block getDbUnitsPerMicron]}]
  set diodes 0
  foreach name $partitions {
    set partition [$block findInst $name]
    set outline [$partition getBBox]
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {$x >= [$outline xMax] - $offset} {
        set x [expr {[$outline xMax] + $offset}]
      } elseif {$x <= [$outline xMin] + $offset} {
        set x [expr {[$outline xMin] - $offset}]
      } elseif {$y >= [$outline yMax] - $offset} {
        set y [expr {[$outline yMax] + $offset}]
      } else {
        set y [expr {[$outline yMin] - $offset}]
      }
      set cell [odb::dbInst_create $block $diode "partition_diode_$diodes"]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      incr diodes
    }
  }
  global_connect
  detailed_placement
  check_placement -verbose
  puts "5_1_grt: $diodes diodes beside the partition inputs"
}

# Keep antenna ratios 30% under the rule, since detailed routes run longer than the guides
set antenna_margin 30

# Derate the routing capacity.
# About 700 nets, the framers' configuration and the APB port among them, cross the
# partition column through the three channels and the core margins, where only Metal3 and
# Metal5 run horizontally. Those two layers keep every track for the crossings, and the
# vertical layers a small reserve, since the top's logic is sparse elsewhere.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment $max_routing_layer 0.15

# Open Metal1 in the corridors across the column.
# The crossings take near all that Metal3 and Metal5 hold there. The corridors hold no
# cells, so Metal1 serves them as a third horizontal layer. Elsewhere it stays closed, for
# the cells' own wiring and pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set column [[$block findInst [lindex $partitions 0]] getBBox]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set_global_routing_region_adjustment [list 0 0 [expr {double([$column xMin]) / $dbu}] $die_top] \
  -layer Metal1 -adjustment 1.0
set_global_routing_region_adjustment [list [expr {double([$column xMax]) / $dbu}] 0 $die_right $die_top] \
  -layer Metal1 -adjustment 1.0
set corridor_layer Metal1
set_routing_layers -signal $corridor_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

if {$start eq "4_cts"} {
  # Route globally
  tee -variable route_log [list global_route -congestion_report_file $build/reports/5_1_grt.congestion.rpt -congestion_iterations 100 \
    -allow_congestion -verbose]
  puts "5_1_grt: first overflow [route_overflow $route_log]"
  estimate_parasitics -global_routing
  report_corners 5_1_grt_first

  # Repair the timing on the global routes.
  # Hold is repaired to 0.3 ns here, since detailed routing and the fast corner's minimum RC
  # took up to 0.23 ns of hold from the long nets up the strip and across the column at
  # sign-off. The nets across the column get their strong drivers before the repairs, which
  # then time them, and once more after them for any that the repairs made.
  global_route -start_incremental
  repair_design
  drive_crossings 5_1_grt
  repair_timing -setup -setup_margin 0.05
  repair_timing -hold -hold_margin 0.3
  drive_crossings 5_1_grt_repaired
  detailed_placement
  tee -variable route_log [list global_route -end_incremental \
    -congestion_report_file $build/reports/5_1_grt.congestion.rpt -verbose]

  # Repair antennas with diodes.
  # The partitions' views give the gate area behind each of their input pins, so the nets
  # into them are judged whole.
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
  check_placement -verbose
  check_antennas -report_file $build/reports/5_1_grt.antenna.rpt

  estimate_parasitics -global_routing
  report_clock_tree 5_1_grt
  report_partition_clocks 5_1_grt
  report_corners 5_1_grt
  save_stage 5_1_grt
} else {
  tee -variable route_log [list global_route -congestion_report_file $build/reports/5_1_grt.congestion.rpt -congestion_iterations 100 \
    -allow_congestion -verbose]
  estimate_parasitics -global_routing
}

# Judge the global route.
# Detailed routing starts only with setup and hold close enough to met for the repairs after
# extraction, and with at most a few hundred overflowing gcell edges of the ten million. Those
# stand at the mouths of the channels and beside the FIFO, and the detailed router clears
# them; its own count of violations then decides.
set overflow [route_overflow $route_log]
set setup [worst_slack -max]
set hold [worst_slack -min]
set overflow_limit 500
set setup_floor -0.1
set hold_floor -0.02
puts [format "5_1_grt: overflow %d, wns %.3f ns, worst hold %.3f ns" $overflow $setup $hold]
if {$overflow > $overflow_limit || $setup < $setup_floor || $hold < $hold_floor} {
  error "5_1_grt: not ready for detailed routing"
}

# Route in detail, signals up to TopMetal1
set drc_report $build/reports/5_2_route.drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $corridor_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# Repair antennas the detailed routes still break, and route those nets again
set antennas [check_antennas -report_file $build/reports/5_2_route.antenna.rpt]
if {$antennas > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
  detailed_placement
  detailed_route -output_drc $drc_report -bottom_routing_layer $corridor_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  set antennas [check_antennas -report_file $build/reports/5_2_route.antenna.rpt]
}
set violations [route_violations $drc_report]
puts "5_2_route: $violations routing violations, $antennas antenna violations"

# Save before extraction, which drops the router's patches
save_stage 5_2_route

# Extract the slow corner on the maximum RC and the fast one on the minimum, which the
# finish repairs against
source $flow_dir/rc_rules.tcl
foreach rc_corner {slow fast} {
  extract_parasitics -ext_model_file [corner_rules $rc_corner $build/reports/5_2_route_$rc_corner.rules 5_2_route]
  write_spef $build/5_2_route_$rc_corner.spef
}

# Time the extracted routes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
read_spef $build/5_2_route.spef
report_clock_tree 5_2_route
report_partition_clocks 5_2_route
report_corners 5_2_route
