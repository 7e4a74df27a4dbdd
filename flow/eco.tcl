# ECO on a routed layout

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl
if {[info exists partition_lib]} {
  source $flow_dir/top_corners.tcl
}
source $flow_dir/spares.tcl

set start $::env(FLOW_START)

# Open the routed layout of the last release
read_corner_views
read_db $start/6_final.odb
set_layout_rules
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take out the fill
set start_fill [take_out_fill]
puts "eco: $start_fill fill cells taken out"

# Note the cells and the connections of every signal net as they stand
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set keep {}
foreach inst [$block getInsts] {
  dict set keep [$inst getName] 1
}
set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
    dict set connections [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# Apply the functional patch
if {[info exists ::env(FLOW_ECO_PATCH)]} {source $::env(FLOW_ECO_PATCH)}

# Place each new cell at its anchor, else amid the placed cells and ports that it connects to.
# A cell that reaches only other new cells waits for them to be placed.
set anchors {}
if {[info exists ::eco_anchors]} {
  set anchors $::eco_anchors
}
set unplaced {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced $inst
  }
}
set patch_cells [llength $unplaced]
while {[llength $unplaced]} {
  set waiting {}
  foreach inst $unplaced {
    set name [$inst getName]
    if {[dict exists $anchors $name]} {
      lassign [dict get $anchors $name] x y
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
    } else {
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [$neighbour getPlacementStatus] ni {NONE UNPLACED}} {
            set box [$neighbour getBBox]
            lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {![llength $points]} {
        lappend waiting $inst
        continue
      }
      set x 0
      set y 0
      foreach {point_x point_y} $points {
        incr x $point_x
        incr y $point_y
      }
      set x [expr {$x * 2 / [llength $points]}]
      set y [expr {$y * 2 / [llength $points]}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "eco: no placed cell or port next to [lmap inst $waiting {$inst getName}]"
  }
  set unplaced $waiting
}
puts "eco: $patch_cells new cells of the patch placed"

# Read the constraints, which may name ports of the patch
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Repair slew and load on the patch's nets, with the margins of the top's finish.
# The cells and the nets that the patch left as they were are held, so that repair buffers
# only the new nets, such as the long one to a new port.
if {$patch_cells} {
  set held_nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $connections $name] && [dict get $connections $name] eq [net_pins $net]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set held_insts {}
  foreach inst [$block getInsts] {
    if {[dict exists $keep [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }
  estimate_parasitics -placement
  repair_design -slew_margin 15 -cap_margin 15
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
}

# Add the spares, and legalize them with the cells of the patch
set spare_cells [add_spares $keep]

# Destroy the wires of every net whose pins changed or whose cells are new
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN} || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {![dict exists $keep [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    lappend changed $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: [llength $changed] nets to route"

# Route the changed nets
global_route -end_incremental -congestion_report_file $build/reports/6_eco.congestion.rpt
set drc_report $build/reports/6_eco.drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# Repair antennas that the new routes break, and route those nets again.
# The nets that were not routed again are held, so that the repair stays on the new routes.
if {[check_antennas -report_file $build/reports/6_eco.antenna.rpt] > 0} {
  set held_nets {}
  foreach net [$block getNets] {
    if {$net ni $changed && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  repair_antennas sg13g2_antennanp -ratio_margin 30 -spare_given
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    if {[dict exists $keep [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $keep [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
}

# Fill the rows again.
# The kit's decap cells break the Metal1 spacing rule M1.b, so the rows get plain fill alone.
set fill_removed [put_back_fill $keep]
set fill_added 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILL_* [$inst getName]]} {
    incr fill_added
  }
}
puts "eco: $fill_removed of $start_fill fill cells removed, $fill_added new fill cells"

# Check the placement, the routes and the antennas with the fill in place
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
  write_db $build/6_eco_failed.odb
  error "eco: the layout fails its checks, saved as 6_eco_failed.odb"
}

# Save the final database, DEF and netlist
save_stage 6_final
write_verilog -remove_cells $fill_cells $build/6_final.v
write_sdc $build/6_final.sdc
file copy -force $start/scan_chains.txt $build/scan_chains.txt

# Merge the cells' and the SRAMs' layouts, and the partition's at the top, into the stream.
# The SRAM layouts hold empty bit-cell placeholders, which may stay empty.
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
  -rd out=$build/6_final.gds >@ stdout 2>@ stderr

# Time the extracted layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_clock_tree 6_final
if {[info exists partition_lef]} {
  report_partition_clocks 6_final
}
report_corners 6_final

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $keep [$inst getName]] && ![[$inst getMaster] isFiller]} {
    incr added
  }
}
puts "eco: $added cells added, $fill_removed fill cells removed, [llength $changed] nets routed"
