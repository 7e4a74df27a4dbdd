# Tape-out ECO on a routed layout

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl
if {[info exists partition_lib]} {
  source $flow_dir/top_corners.tcl
}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set start $::env(FLOW_START)

# Open the routed layout of the last release
read_corner_views
read_db $start/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layout_rules
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Note every cell's master and place, fill aside
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
puts "tapeout: [dict size $cells] cells in the start layout"

# Repair the nets that switching neighbours can throw.
# FLOW_TAPEOUT_REPAIR names the script, which works on this session's routed layout.
if {[info exists ::env(FLOW_TAPEOUT_REPAIR)]} {
  source $::env(FLOW_TAPEOUT_REPAIR)
}

# Swap fill cells for decap cells of the same width.
# The rows are full of fill cells, over which no Activ fill may lie, so the level's Activ stays
# under the kit's global minimum of 35%. A decap cell holds more Activ than the fill cell that
# it replaces. Swaps that the router's check flags are taken back.
if {[info exists ::env(FLOW_TAPEOUT_DECAP)]} {
  set swaps {sg13g2_fill_4 {sg13g2_decap_4} sg13g2_fill_8 {sg13g2_decap_4 sg13g2_decap_4}}
  set db [ord::get_db]
  set vdd [$block findNet VDD]
  set vss [$block findNet VSS]
  set swapped {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $swaps $master_name]} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set orient [$inst getOrient]
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set parts {}
    foreach decap_name [dict get $swaps $master_name] {
      set master [$db findMaster $decap_name]
      set decap [odb::dbInst_create $block $master DECAP_[llength $swapped]_[llength $parts]]
      $decap setOrient $orient
      $decap setLocation $x $y
      $decap setPlacementStatus PLACED
      [$decap findITerm VDD] connect $vdd
      [$decap findITerm VSS] connect $vss
      incr x [$master getWidth]
      lappend parts $decap
    }
    lappend swapped [list $name $master_name $parts]
  }
  puts "tapeout: [llength $swapped] fill cells swapped for decap cells"

  # Take back each swap that a routing violation touches
  set drc_report $build/reports/6_decap.drc.rpt
  drt::check_drc -output_file $drc_report
  set file [open $drc_report]
  set boxes [regexp -all -inline -line {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} [read $file]]
  close $file
  set dbu [$block getDbUnitsPerMicron]

  # File the violations by 20 um bins, so that each swap looks at its own bins alone
  set bin [expr {20 * $dbu}]
  set near 200
  set bins {}
  foreach {match x1 y1 x2 y2} $boxes {
    set box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    lassign $box left bottom right top
    for {set column [expr {$left / $bin}]} {$column <= $right / $bin} {incr column} {
      for {set row [expr {$bottom / $bin}]} {$row <= $top / $bin} {incr row} {
        dict lappend bins $column,$row $box
      }
    }
  }
  set taken_back 0
  foreach swap $swapped {
    lassign $swap name master_name parts
    set hit 0
    foreach decap $parts {
      set cell [$decap getBBox]
      set left [expr {[$cell xMin] - $near}]
      set bottom [expr {[$cell yMin] - $near}]
      set right [expr {[$cell xMax] + $near}]
      set top [expr {[$cell yMax] + $near}]
      for {set column [expr {$left / $bin}]} {!$hit && $column <= $right / $bin} {incr column} {
        for {set row [expr {$bottom / $bin}]} {!$hit && $row <= $top / $bin} {incr row} {
          if {![dict exists $bins $column,$row]} {
            continue
          }
          foreach box [dict get $bins $column,$row] {
            lassign $box x1 y1 x2 y2
            if {$x1 <= $right && $x2 >= $left && $y1 <= $top && $y2 >= $bottom} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} {
        break
      }
    }
    if {!$hit} {
      continue
    }
    set first [lindex $parts 0]
    set x [[$first getBBox] xMin]
    set y [[$first getBBox] yMin]
    set orient [$first getOrient]
    foreach decap $parts {
      odb::dbInst_destroy $decap
    }
    set fill [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $fill setOrient $orient
    $fill setLocation $x $y
    $fill setPlacementStatus PLACED
    foreach {pin net} [list VDD $vdd VSS $vss] {
      if {[$fill findITerm $pin] ne "NULL"} {
        [$fill findITerm $pin] connect $net
      }
    }
    incr taken_back
  }
  puts "tapeout: [expr {[llength $boxes] / 5}] routing violations after the swap, $taken_back swaps taken back"
}

# Re-lay the top's TopMetal2 straps at one offset over every partition, so that the partitions
# can fill that layer between them. FLOW_TAPEOUT_STRAPS gives the pattern.
if {[info exists ::env(FLOW_TAPEOUT_STRAPS)]} {
  source $flow_dir/top_straps.tcl
}

# Check that no cell of the start moved, changed or went
set moved 0
set changed 0
set removed 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![dict exists $cells $name]} {
    incr added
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
puts "tapeout: $added cells added, $removed removed, $changed resized, $moved moved, fill aside"
if {$removed || $changed || $moved} {
  error "tapeout: cells of the start layout were removed, resized or moved"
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
  write_db $build/6_tapeout_failed.odb
  error "tapeout: the layout fails its checks, saved as 6_tapeout_failed.odb"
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
puts "tapeout: $level saved, stream 6_unfilled.gds"
