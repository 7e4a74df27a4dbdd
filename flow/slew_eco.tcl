# Slew repair on a routed layout

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl
source $flow_dir/spares.tcl
if {[info exists partition_lib]} {
  source $flow_dir/top_corners.tcl
}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set buffer_cell sg13g2_buf_16

# Longest wire that one buffer drives, in um
set reach 1400.0

set start $::env(FLOW_START)

# Open the routed layout of the last stage
read_corner_views
read_db $start/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layout_rules
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note every cell's master and place, fill aside
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
puts "slew: [dict size $cells] cells in the start layout"

# Time the start on its hand-off extraction.
# The router's own extraction reads a tenth of the kit's via resistance, so long nets that it
# passes can break the slew limit at sign-off.
foreach corner {slow fast} {
  read_spef -corner $corner $start/spef/${level}_$corner.spef
}
with_output_to_variable text {report_check_types -max_slew -violators -digits 4}
set violators {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
    if {$pin ni [lmap entry $violators {lindex $entry 0}]} {
      lappend violators [list $pin $limit $slew]
    }
  } elseif {[string match "*VIOLATED*" $line]} {
    error "slew: unread line: $line"
  }
}
puts "slew: [llength $violators] pins over their slew limit"

# Take out the fill and decap cells, so that the rows have room for the buffers
set start_fill [take_out_fill]
puts "slew: $start_fill fill and decap cells taken out"

global_route -start_incremental

# Buffer each pin over its limit along the line from its driver, one buffer for each reach of
# wire. The last buffer of the chain stands nearest the pin.
proc pin_xy {name} {
  global block dbu
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    error "slew: no instance pin $name"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set touched {}
set added {}
foreach entry $violators {
  lassign $entry pin_name limit slew
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "slew: $pin_name has no single driver"
  }
  lassign [pin_xy [get_full_name $driver]] driver_x driver_y
  lassign [pin_xy $pin_name] pin_x pin_y
  set span [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
  set count [expr {max(1, int(ceil($span / $reach)) - 1)}]
  puts [format "slew: %s %.3f ns over %.3f ns, %.0f um from %s, %d buffers" $pin_name $slew $limit $span \
    [get_full_name $driver] $count]
  lappend touched [get_full_name $net]
  set load $pin
  for {set index $count} {$index >= 1} {incr index -1} {
    set share [expr {double($index) / ($count + 1)}]
    set x [expr {$driver_x + ($pin_x - $driver_x) * $share}]
    set y [expr {$driver_y + ($pin_y - $driver_y) * $share}]
    set before [lmap inst [$block getInsts] {$inst getName}]
    set name slew_eco_[llength $added]
    insert_buffer -buffer_cell $buffer_cell -load_pins $load -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    set new_cells {}
    foreach inst [$block getInsts] {
      if {[$inst getName] ni $before} {
        lappend new_cells [$inst getName]
      }
    }
    if {[llength $new_cells] != 1} {
      error "slew: insert_buffer made [llength $new_cells] cells for $pin_name"
    }
    set buffer_name [lindex $new_cells 0]
    puts [format "slew: %s at %.1f %.1f um" $buffer_name $x $y]
    lappend added $buffer_name
    set load [get_pins $buffer_name/A]
  }
}

# Legalize the new buffers with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the touched nets again
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getName] ni $touched} {
      lappend touched [$net getName]
    }
  }
}
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route the touched nets at twice the width and spacing.
# Such a net crosses the partition column through a channel between two partitions, where no
# buffer can stand, so the wire's own resistance sets most of its slew.
create_ndr -name slew_wide -width *2 -spacing *2
foreach name $touched {
  assign_ndr -ndr slew_wide -net $name
}
puts "slew: [llength $added] buffers added, [llength $touched] nets to route"
global_route -end_incremental -congestion_report_file $build/reports/6_slew.congestion.rpt
set drc_report $build/reports/6_slew.drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# Repair antennas on the new routes, with every other net held
if {[check_antennas -report_file $build/reports/6_slew.antenna.rpt] > 0} {
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getName] ni $touched && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  repair_antennas sg13g2_antennanp -ratio_margin 30
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
}

# Put back each fill and decap cell that no new buffer overlaps, and fill the gaps
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spans {}
foreach name $added {
  set box [[$block findInst $name] getBBox]
  for {set row [expr {[$box yMin] / $row_height}]} {$row * $row_height < [$box yMax]} {incr row} {
    dict lappend spans $row [list [$box xMin] [$box xMax]]
  }
}
set db [ord::get_db]
set restored 0
foreach record $::removed_fill {
  lassign $record name master_name x y orient status
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set row [expr {$y / $row_height}]
  set overlapped 0
  if {[dict exists $spans $row]} {
    foreach span [dict get $spans $row] {
      lassign $span left span_right
      if {$x < $span_right && $left < $right} {
        set overlapped 1
        break
      }
    }
  }
  if {$overlapped} {
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
filler_placement -prefix SLEW_FILL_ $fill_cells
global_connect
puts "slew: [expr {$start_fill - $restored}] of $start_fill fill and decap cells not put back"

# Check that no cell of the start moved, changed or went
set moved 0
set changed 0
set removed 0
set new 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![dict exists $cells $name]} {
    incr new
    continue
  }
  lassign [dict get $cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr changed
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
foreach name [dict keys $cells] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "slew: $new cells added, $removed removed, $changed resized, $moved moved, fill aside"
if {$removed || $changed || $moved} {
  error "slew: cells of the start layout were removed, resized or moved"
}

# Check the placement, the routes and the antennas
set placement_report $build/reports/6_final.placement.rpt
set misplaced 0
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
  puts $message
  if {![regexp {(\d+)} $message -> misplaced] || $misplaced == 0} {
    set misplaced 1
  }
}
set drc_report $build/reports/6_final.drc.rpt
drt::check_drc -output_file $drc_report
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $build/reports/6_final.antenna.rpt]
puts "6_final: $misplaced placement violations, $violations routing violations, $antennas antenna violations"
if {$misplaced || $violations || $antennas} {
  write_db $build/6_slew_failed.odb
  error "slew: the layout fails its checks, saved as 6_slew_failed.odb"
}

# Save the final database, DEF and netlist
save_stage 6_final
write_verilog -remove_cells [concat $fill_cells sg13g2_decap_4 sg13g2_decap_8] $build/6_final.v
write_sdc $build/6_final.sdc
file copy -force $start/scan_chains.txt $build/scan_chains.txt

# Merge the cells' and the SRAMs' layouts, and the filled partition's at the top, into the
# stream that the fill step takes
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set streams [list $platform/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend lefs [sram_view lef $master.lef]
  lappend streams [sram_view gds $master.gds]
}
if {[info exists partition_lef]} {
  if {![file exists $partition_gds]} {
    error "no partition layout $partition_gds"
  }
  lappend lefs $partition_lef
  lappend streams $partition_gds
}
set empty_cells {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -r $flow_dir/gds_merge.py \
  -rd design=$build/6_final.def -rd lefs=$lefs -rd gds=$streams \
  -rd layer_map=$platform/sg13g2.map -rd allow_empty=$empty_cells \
  -rd out=$build/6_unfilled.gds >@ stdout 2>@ stderr
puts "slew: $level saved, stream 6_unfilled.gds"
