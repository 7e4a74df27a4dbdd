# Top-level finish

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl
source $flow_dir/top_corners.tcl

open_stage 5_2_route

# Repair limits and hold on the extracted routes, the slow corner on the maximum RC and the
# fast one on the minimum.
# Against sign-off's extraction the nominal one left slew over the limit on long nets from
# weak drivers, and up to 0.15 ns less hold on the ingress paths into the strip, whose clock
# crosses the column on one long wire. Slew and load are repaired with a margin, and hold to
# 0.2 ns. A cell that takes a slow edge cannot give an SRAM's input a sharp one however large
# it grows, so those inputs get a buffer of their own. The unchanged cells stay locked, and
# only the nets of new, resized or moved cells are routed again.
set slew_margin 15
set cap_margin 15
set eco_hold_margin 0.2
read_spef -corner slow $build/5_2_route_slow.spef
read_spef -corner fast $build/5_2_route_fast.spef
puts [format "6_eco: worst hold %.3f ns on the extracted routes" [worst_slack -min]]
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Buffer each SRAM input whose edge is still slower than the SRAM's tightest input limit, less
# the margin, next to its pin
set tightest {}
foreach master $sram_masters {
  set handle [open [sram_view lib ${master}_[dict get $sram_corners slow].lib]]
  set limits [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)"?\s*;} [read $handle]]
  close $handle
  set values [lmap {match value} $limits {set value}]
  if {![llength $values]} {
    error "no max_transition in the slow view of $master"
  }
  dict set tightest $master [tcl::mathfunc::min {*}$values]
}
set dbu [$block getDbUnitsPerMicron]
set edge_buffers 0
foreach master $sram_masters {
  set target [expr {[dict get $tightest $master] * (1 - $slew_margin / 100.0)}]
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock] || ![llength [get_nets -quiet -of_objects $pin]]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew <= $target} {
        continue
      }
      set iterm [[$block findInst [get_full_name $cell]] findITerm [get_name $pin]]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "no place for [get_full_name $pin]"
      }
      incr edge_buffers
      insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_2 -buffer_name sram_edge_$edge_buffers \
        -net_name sram_edge_net_$edge_buffers -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 4.0}]]
      puts [format "6_eco: buffer at %s, slew %.3f ns against %.3f ns" [get_full_name $pin] $slew $target]
    }
  }
}
puts "6_eco: $edge_buffers SRAM inputs buffered at the pin"
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement

# Route the nets of the changed cells again
set touched {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  set name [$inst getName]
  if {[dict exists $placed $name] &&
      [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/6_eco.congestion.rpt
if {[dict size $touched]} {
  detailed_route -output_drc $build/reports/6_eco.drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $max_routing_layer -verbose 1
  if {[check_antennas -report_file $build/reports/6_eco.antenna.rpt] > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_placement
    detailed_route -output_drc $build/reports/6_eco.drc.rpt -bottom_routing_layer Metal1 \
      -top_routing_layer $max_routing_layer -verbose 1
  }
}
puts "6_eco: [dict size $touched] nets routed again"

# Fill the rows.
# The kit's decap cells break the Metal1 spacing rule M1.b, so the rows get plain fill alone.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the routes with the fill in place
set drc_report $build/reports/6_final.drc.rpt
drt::check_drc -output_file $drc_report
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $build/reports/6_final.antenna.rpt]
puts "6_final: $violations routing violations, $antennas antenna violations"

# Save the final database, DEF and netlist
save_stage 6_final
write_verilog -remove_cells $fill_cells $build/6_final.v
write_sdc $build/6_final.sdc

# Merge the layouts of the cells, the FIFO SRAMs and the partition into the stream.
# The partition's stream carries its own cells and banks. The SRAM layouts hold empty
# bit-cell placeholders, which may stay empty.
if {![file exists $partition_gds]} {
  error "no partition layout $partition_gds"
}
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set streams [list $platform/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend lefs [sram_view lef $master.lef]
  lappend streams [sram_view gds $master.gds]
}
lappend lefs $partition_lef
lappend streams $partition_gds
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
report_partition_clocks 6_final
report_corners 6_final
