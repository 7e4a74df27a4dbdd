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

# Place of an instance pin, in um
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

# The partitions stand in a column, with plain channels between them where no cell may stand.
# A net whose driver and pin lie on opposite sides of the column crosses it through one of
# those channels: it gets a buffer at each mouth of the channel that makes the shortest path,
# so that its longest wire is the crossing itself. Left on the straight line, the buffers land
# over a partition and the legalizer puts them on either side of the column, where the wire
# between them may take any channel (4.1 mm on a 2.9 mm net).
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_channel* [$inst getName]]} {
    set box [$inst getBBox]
    lappend partition_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
if {[llength $partition_boxes] != 4} {
  error "slew: found [llength $partition_boxes] partitions"
}
set partition_boxes [lsort -real -index 1 $partition_boxes]
set column_west [tcl::mathfunc::min {*}[lmap box $partition_boxes {lindex $box 0}]]
set column_east [tcl::mathfunc::max {*}[lmap box $partition_boxes {lindex $box 2}]]
set channels {}
for {set index 1} {$index < [llength $partition_boxes]} {incr index} {
  set below [lindex $partition_boxes [expr {$index - 1}] 3]
  set above [lindex $partition_boxes $index 1]
  lappend channels [expr {($below + $above) / 2}]
}
# Distance of a mouth buffer from the column's edge, in um
set mouth_offset 12.0
puts [format "slew: partition column %.2f to %.2f um, channels at %s um" $column_west $column_east \
  [join [lmap y $channels {format %.2f $y}] ", "]]

# Buffer places from the driver to the pin: on a net that crosses the column, one at each mouth
# of the channel with the shortest path and more along the wires outside it; otherwise along
# the line, one for each reach of wire.
proc along {from_x from_y to_x to_y} {
  global reach
  set span [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {int(ceil($span / $reach)) - 1}]
  set places {}
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    lappend places [list [expr {$from_x + ($to_x - $from_x) * $share}] [expr {$from_y + ($to_y - $from_y) * $share}]]
  }
  return $places
}

proc buffer_places {driver_x driver_y pin_x pin_y} {
  global column_west column_east channels mouth_offset reach
  set crosses [expr {($driver_x < $column_west && $pin_x > $column_east) ||
    ($driver_x > $column_east && $pin_x < $column_west)}]
  if {!$crosses} {
    set places [along $driver_x $driver_y $pin_x $pin_y]
    if {![llength $places]} {
      set places [list [list [expr {($driver_x + $pin_x) / 2}] [expr {($driver_y + $pin_y) / 2}]]]
    }
    return $places
  }
  set best ""
  foreach y $channels {
    set detour [expr {abs($driver_y - $y) + abs($pin_y - $y)}]
    if {$best eq "" || $detour < $best_detour} {
      set best $y
      set best_detour $detour
    }
  }
  if {$driver_x > $column_east} {
    set near_x [expr {$column_east + $mouth_offset}]
    set far_x [expr {$column_west - $mouth_offset}]
  } else {
    set near_x [expr {$column_west - $mouth_offset}]
    set far_x [expr {$column_east + $mouth_offset}]
  }
  # No buffer can stand in the channel, so only the wires outside it take more
  set places [concat [along $driver_x $driver_y $near_x $best] [list [list $near_x $best] [list $far_x $best]] \
    [along $far_x $best $pin_x $pin_y]]
  return $places
}

set touched {}
set added {}
set planned {}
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
  set places [buffer_places $driver_x $driver_y $pin_x $pin_y]
  set path 0.0
  set last [list $driver_x $driver_y]
  foreach place [concat $places [list [list $pin_x $pin_y]]] {
    set path [expr {$path + abs([lindex $place 0] - [lindex $last 0]) + abs([lindex $place 1] - [lindex $last 1])}]
    set last $place
  }
  puts [format "slew: %s %.3f ns over %.3f ns, from %s, %d buffers on a path of %.0f um" $pin_name $slew $limit \
    [get_full_name $driver] [llength $places] $path]
  lappend touched [get_full_name $net]
  # Insert from the pin back to the driver, each buffer driving the one after it
  set load $pin
  foreach place [lreverse $places] {
    lassign $place x y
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
    puts [format "slew: %s planned at %.1f %.1f um" $buffer_name $x $y]
    lappend added $buffer_name
    dict set planned $buffer_name [list $x $y]
    set load [get_pins $buffer_name/A]
  }
}

# Set the clock buffers of the start's IR hot spots over a pair of TopMetal1 straps.
# The clock tree stage sets each tree cell over a pair, and the legalizer and later repairs
# pushed these off it; each draws its current along about 7 um of Metal1 rail, in a tile that
# stands over the margin of the flat IR map's hot spots. Each goes to the nearest place over
# its nearest pair, in its own row, and the cells that it overlaps there give way.
set hot_clock_cells {clkbuf_leaf_268_core_clk clkbuf_5_0_0_pclk}
set metal [[[ord::get_db] getTech] findLayer $strap_layer]
set pair_gap [expr {round(($strap_width + $strap_spacing) * $dbu)}]
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $metal && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps($net_name) $box
      }
    }
  }
}
set pairs {}
foreach ground $straps(VSS) {
  foreach power $straps(VDD) {
    if {abs([$power xMin] - [$ground xMin]) == $pair_gap &&
        [$power yMin] < [$ground yMax] && [$power yMax] > [$ground yMin]} {
      lappend pairs [list [expr {([$power xMin] + [$ground xMin] + round($strap_width * $dbu)) / 2}] \
        [expr {max([$power yMin], [$ground yMin])}] [expr {min([$power yMax], [$ground yMax])}]]
    }
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 0]
set moved_cells {}
set giving_way {}
foreach name $hot_clock_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "slew: no cell $name"
  }
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach pair $pairs {
    lassign $pair x low high
    if {$center_y >= $low && $center_y <= $high &&
        ($nearest eq "" || abs($x - $center_x) < abs($nearest - $center_x))} {
      set nearest $x
    }
  }
  if {$nearest eq ""} {
    error "slew: no strap pair beside $name"
  }
  set width [expr {[$box xMax] - [$box xMin]}]
  set x_min [expr {$row_origin + round(double($nearest - $width / 2 - $row_origin) / $site_width) * $site_width}]
  set x_max [expr {$x_min + $width}]
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] isFiller]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x_max && [$other_box xMax] > $x_min &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      if {[$other getPlacementStatus] ne "PLACED" || [[$other getMaster] isBlock]} {
        error "slew: [$other getName] is [$other getPlacementStatus] where $name goes"
      }
      lappend giving_way [$other getName]
    }
  }
  set shift [expr {double($x_min - [$box xMin]) / $dbu}]
  $inst setLocation $x_min [$box yMin]
  lappend moved_cells $name
  puts [format "slew: %s moved %.2f um to the strap pair at %.2f um" $name $shift [expr {double($nearest) / $dbu}]]
}
puts "slew: [llength $giving_way] cells give way: [join $giving_way { }]"

# Legalize the new buffers and the cells that give way, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added && [$inst getName] ni $giving_way} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name $added {
  lassign [dict get $planned $name] x y
  lassign [[$block findInst $name] getLocation] placed_x placed_y
  puts [format "slew: %s placed at %.1f %.1f um, %.1f um from its plan" $name [expr {double($placed_x) / $dbu}] \
    [expr {double($placed_y) / $dbu}] [expr {abs($placed_x / double($dbu) - $x) + abs($placed_y / double($dbu) - $y)}]]
}

# Route the touched nets again: the slew nets, and every net of a cell that moved
proc add_nets {names} {
  global block touched
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getName] ni $touched} {
        lappend touched [$net getName]
      }
    }
  }
}
add_nets $added
set slew_nets $touched
set moved_cells [concat $moved_cells $giving_way]
add_nets $moved_cells
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route the touched nets at the default rule. The channels between the partitions have no two
# free tracks side by side: a crossing at twice the width and spacing took 5.1 mm round the
# column for pins 1.7 mm apart.
puts "slew: [llength $added] buffers added, [llength $moved_cells] cells moved, [llength $touched] nets to route"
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

# Report each slew net's routed length against the distance of its pins
foreach name $slew_nets {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_xy [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] x y
    lappend xs $x
    lappend ys $y
  }
  set distance [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  puts [format "slew: net %s routed %.0f um, its pins %.0f um apart" $name \
    [expr {double([[$net getWire] getLength]) / $dbu}] $distance]
}

# Put back each fill and decap cell that no new or moved cell overlaps, and fill the gaps
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spans {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller] || ([dict exists $cells $name] && $name ni $moved_cells)} {
    continue
  }
  set box [$inst getBBox]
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
    if {$name ni $moved_cells} {
      incr moved
    }
  }
}
foreach name [dict keys $cells] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "slew: $new cells added, $removed removed, $changed resized, $moved moved besides the [llength $moved_cells] set to move, fill aside"
if {$removed || $changed || $moved} {
  error "slew: cells of the start layout were removed, resized or moved"
}
puts "slew: moved [join $moved_cells { }]"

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
