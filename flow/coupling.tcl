# Coupling repair at the block inputs

source $flow_dir/spares.tcl
source $flow_dir/rc_rules.tcl
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/coupling.tcl]} {
  source $::env(FLOW_HOOKS)/coupling.tcl
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set coupling_margin 15
set edge_buffer sg13g2_buf_2

# A spare buffer farther than this from its pin adds more wire than its edge can drive
set spare_reach 120.0
file mkdir $build/reports
file mkdir $build/spef

# Extract both corners, slow on the maximum RC and fast on the minimum, and time them
proc extract_corners {tag} {
  global build
  foreach corner {slow fast} {
    set rules [corner_rules $corner $build/spef/$corner.rules $tag]
    extract_parasitics -ext_model_file $rules
    write_spef $build/spef/${tag}_$corner.spef
  }
  foreach corner {slow fast} {
    if {[llength [info procs read_coupled_parasitics]]} {
      read_coupled_parasitics $corner $build/spef/${tag}_$corner.spef
    } else {
      read_spef -corner $corner $build/spef/${tag}_$corner.spef
    }
  }
}

# Find the tightest slew limit of each block master in its slow view
proc block_slew_limits {} {
  global sram_masters partition_master partition_lib sram_corners
  set views {}
  foreach master $sram_masters {
    dict set views $master [sram_view lib ${master}_[dict get $sram_corners slow].lib]
  }
  if {[info exists partition_lib]} {
    dict set views $partition_master $partition_lib
  }
  set limits {}
  dict for {master view} $views {
    set handle [open $view]
    set found [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)"?\s*;} [read $handle]]
    close $handle
    set values [lmap {match value} $found {set value}]
    if {![llength $values]} {
      error "coupling: no max_transition in $view"
    }
    dict set limits $master [tcl::mathfunc::min {*}$values]
  }
  return $limits
}

# Run the repair's coupling analysis and return the flagged inputs of blocks, the worst first,
# each as pin, slew and aim.
# The analysis is part of repair_design, so every cell is locked around it and a repair that
# changes the netlist stops the stage. It names only the worst input and the count. Inputs of
# the same master share the aim, so the list is every input over its master's aim, and its
# length must equal the count.
# The router gives a warning only once in a session word for word, so a silent analysis after
# a flagged one is judged by the aim of that one.
proc coupling_analysis {tag} {
  global block coupling_margin
  set cells [llength [$block getInsts]]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  with_output_to_variable text {
    repair_design -slew_margin $coupling_margin -cap_margin $coupling_margin
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts $text
  if {[llength [$block getInsts]] != $cells || ![regexp {\n\s*final \|[^|]*\|\s*0 \|\s*0 \|} $text]} {
    error "$tag: the analysis changed cells"
  }

  set limits [block_slew_limits]
  if {![llength [info procs read_coupling_warning]]} {
    error "$tag: no reader for the analysis, which the hook coupling.tcl gives"
  }
  set count ""
  lassign [read_coupling_warning $text] count worst worst_slew aim
  if {$count ne ""} {
    set worst_master [get_property [get_cells -of_objects [get_pins $worst]] ref_name]
    set ::coupling_share [expr {$aim / ([dict get $limits $worst_master] * (1 - $coupling_margin / 100.0))}]
    puts [format "%s: the analysis flags %d inputs of blocks, aim %.3f ns, worst %s at %.3f ns" $tag $count $aim $worst $worst_slew]
  } elseif {![info exists ::coupling_share]} {
    puts "$tag: the analysis flags no input of a block"
    return {}
  }

  set flagged {}
  set borderline {}
  dict for {master limit} $limits {
    set master_aim [expr {$limit * (1 - $coupling_margin / 100.0) * $::coupling_share}]
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock] || ![llength [get_nets -quiet -of_objects $pin]]} {
          continue
        }
        # Compare to the picosecond, as the warning prints the aim
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
          continue
        }
        if {round($slew * 1000) > round($master_aim * 1000)} {
          lappend flagged [list [get_full_name $pin] $slew $master_aim]
        } elseif {$slew > $master_aim} {
          lappend borderline [list [get_full_name $pin] $slew $master_aim]
        }
      }
    }
  }

  # The aim is printed to the picosecond, so an input less than half a picosecond over it may
  # be flagged or not. Take those in only where the list falls short of the warning's count.
  if {$count ne "" && [llength $flagged] < $count && [llength $flagged] + [llength $borderline] >= $count} {
    puts "$tag: [llength $borderline] inputs within half a picosecond over the aim are taken in"
    lappend flagged {*}$borderline
  }
  set flagged [lsort -real -decreasing -index 1 $flagged]
  if {$count ne "" && [llength $flagged] != $count} {
    foreach entry $flagged {
      puts [format "%s: %s %.4f ns over %.4f ns" $tag {*}$entry]
    }
    error "$tag: the analysis flags $count inputs, but [llength $flagged] lie over the aim"
  }
  if {$count eq ""} {
    puts "$tag: the analysis gives no new warning, and [llength $flagged] inputs of blocks lie over the earlier aim"
  }
  return $flagged
}

# Describe the net of a flagged input: driver, routed length, layers and aggressors
proc net_facts {pin_name} {
  global block dbu
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
  with_output_to_variable text {report_net -digits 4 $net_name}
  if {![regexp {Pin capacitance: ([0-9.]+)} $text -> pin_cap] ||
      ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire_cap]} {
    error "coupling: no capacitance for $net_name"
  }
  set layers {}
  set length 0.0
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    set length [expr {double([$wire getLength]) / $dbu}]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $layers} {
          lappend layers $layer
        }
      }
    }
  }
  set coupled ""
  set aggressors "not reported"
  if {[llength [info procs net_aggressors]]} {
    lassign [net_aggressors $net_name slow] coupled aggressors
    set coupled [expr {$coupled / 1000.0}]
  }
  return [dict create net $net_name driver [get_full_name $driver] driver_cell $driver_cell \
    pin_cap $pin_cap wire_cap $wire_cap coupled $coupled length $length layers $layers aggressors $aggressors]
}

# Write the facts of each flagged input to the log and a report
proc report_flagged {tag flagged} {
  global build
  set report [open $build/reports/$tag.coupling.rpt w]
  foreach entry $flagged {
    lassign $entry pin slew
    set facts [net_facts $pin]
    set coupled [dict get $facts coupled]
    set line [format "%s %.3f ns, net %s from %s (%s), %.1f um on %s, wire %.1f fF, pin %.1f fF, coupled %s fF, aggressors %s" \
      $pin $slew [dict get $facts net] [dict get $facts driver] [dict get $facts driver_cell] \
      [dict get $facts length] [join [dict get $facts layers] ,] [expr {[dict get $facts wire_cap] * 1000}] \
      [expr {[dict get $facts pin_cap] * 1000}] [expr {$coupled eq "" ? "-" : $coupled * 1000}] \
      [dict get $facts aggressors]]
    puts "$tag: $line"
    puts $report $line
  }
  close $report
}

# Time the routed layout as it stands
extract_corners coupling_before
set flagged [coupling_analysis coupling_before]
report_flagged coupling_before $flagged
if {![llength $flagged]} {
  return
}
if {[info exists ::coupling_check_only]} {
  error "coupling: [llength $flagged] inputs of blocks are flagged, first [lindex $flagged 0 0]"
}

# Choose the fix of each flagged net by its cause.
# Where the wire carries most of the load and half of its coupling is worth the cut in load
# that the aim asks, the neighbours slow the edge, and double spacing on a new route cures it.
# Otherwise the driver is too weak for the pin, and only a buffer near the pin gives a sharper
# edge: a spare buffer within reach of the pin, else a new buffer at it.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq $edge_buffer} {
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL" && [$input getNet] ne "NULL" && [string match spare_tie_* [[$input getNet] getName]]} {
      lappend spares $inst
    }
  }
}
set fixes {}
foreach entry $flagged {
  lassign $entry pin slew aim
  set facts [net_facts $pin]
  set load [expr {[dict get $facts wire_cap] + [dict get $facts pin_cap]}]
  set coupled [dict get $facts coupled]
  if {[dict get $facts wire_cap] > [dict get $facts pin_cap] && $coupled ne "" &&
      $coupled / 2 >= (1 - $aim / $slew) * $load} {
    dict set fixes $pin [list spacing [dict get $facts net]]
    continue
  }
  regexp {^(.*)/([^/]*)$} $pin -> cell_name pin_name
  lassign [[[$block findInst $cell_name] findITerm $pin_name] getAvgXY] found x y
  set nearest ""
  set nearest_distance $spare_reach
  foreach spare $spares {
    lassign [[$spare findITerm A] getAvgXY] found spare_x spare_y
    set distance [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / double($dbu)}]
    if {$distance <= $nearest_distance} {
      set nearest $spare
      set nearest_distance $distance
    }
  }
  if {$nearest ne ""} {
    set spares [lsearch -all -inline -not -exact $spares $nearest]
    dict set fixes $pin [list spare [dict get $facts net] [$nearest getName] $nearest_distance]
  } else {
    dict set fixes $pin [list buffer [dict get $facts net]]
  }
}

# Note the cells as they stand
set keep {}
foreach inst [$block getInsts] {
  dict set keep [$inst getName] 1
}
global_route -start_incremental
set touched {}

# Give the nets that neighbours slow double spacing
set spacing_nets [lmap fix [dict values $fixes] {expr {[lindex $fix 0] eq "spacing" ? [lindex $fix 1] : [continue]}}]
if {[llength $spacing_nets]} {
  create_ndr -name coupling_double -spacing *2
  foreach net_name $spacing_nets {
    assign_ndr -ndr coupling_double -net $net_name
    dict set touched $net_name 1
  }
}

# Join each spare buffer between its driver and the pin, and keep it dont_touch
set spare_count 0
dict for {pin fix} $fixes {
  if {[lindex $fix 0] ne "spare"} {
    continue
  }
  lassign $fix kind net_name spare_name distance
  regexp {^(.*)/([^/]*)$} $pin -> cell_name pin_name
  set load [[$block findInst $cell_name] findITerm $pin_name]
  set spare [$block findInst $spare_name]
  set input [$spare findITerm A]
  set output [$spare findITerm X]
  set tie [$input getNet]
  set edge_net [odb::dbNet_create $block coupling_spare_net_[incr spare_count]]
  $spare setDoNotTouch 0
  $input disconnect
  $input connect [$block findNet $net_name]
  $load disconnect
  $load connect $edge_net
  $output connect $edge_net
  $spare setDoNotTouch 1
  foreach name [list $net_name [$tie getName] [$edge_net getName]] {
    dict set touched $name 1
  }
  puts [format "coupling: %s gets spare %s, %.1f um from the pin" $pin $spare_name $distance]
}

# Buffer the rest next to their pins, outside the block.
# The rows are full of fill, which comes out for the new cells and goes back around them.
set buffer_count 0
set start_fill 0
dict for {pin fix} $fixes {
  if {[lindex $fix 0] ne "buffer"} {
    continue
  }
  if {!$buffer_count} {
    set start_fill [take_out_fill]
  }
  regexp {^(.*)/([^/]*)$} $pin -> cell_name pin_name
  set macro [$block findInst $cell_name]
  lassign [[$macro findITerm $pin_name] getAvgXY] found x y
  set box [$macro getBBox]
  set offset [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? 6.0 : -6.0}]
  incr buffer_count
  set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell $edge_buffer \
    -buffer_name coupling_edge_$buffer_count -net_name coupling_edge_net_$buffer_count \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + $offset}]]]
  set_dont_touch $buffer
  foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  puts "coupling: $pin gets the new buffer [get_full_name $buffer]"
}

# Legalize the new buffers with every other cell locked
if {$buffer_count} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $keep [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Route the touched nets again
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "coupling: [llength $spacing_nets] nets spaced, $spare_count spare buffers joined, $buffer_count new buffers, [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $build/reports/coupling.congestion.rpt
detailed_route -output_drc $build/reports/coupling.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# Put the fill back around the new cells
if {$buffer_count} {
  set fill_removed [put_back_fill $keep]
  puts "coupling: $fill_removed of $start_fill fill cells removed"
}

# Check the placement, the routes and the antennas with the fill in place
set misplaced 0
if {[catch {check_placement -verbose -report_file_name $build/reports/coupling.placement.rpt} message]} {
  puts $message
  set misplaced 1
}
drt::check_drc -output_file $build/reports/coupling.check_drc.rpt
set handle [open $build/reports/coupling.check_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set antennas [check_antennas -report_file $build/reports/coupling.final_antenna.rpt]
puts "coupling: $misplaced placement violations, $violations routing violations, $antennas antenna violations"
if {$misplaced || $violations || $antennas} {
  error "coupling: the layout fails its checks"
}

# Time the repaired layout and run the analysis again
extract_corners coupling_after
set left [coupling_analysis coupling_after]
report_flagged coupling_after $left
dict for {pin fix} $fixes {
  set after [get_property [get_pins $pin] slew_max]
  puts [format "coupling: %s %s, %.3f ns before, %.3f ns after" $pin [lindex $fix 0] \
    [lindex [lsearch -exact -inline -index 0 $flagged $pin] 1] $after]
}
if {[llength $left]} {
  error "coupling: [llength $left] inputs of blocks are still flagged, first [lindex $left 0 0]"
}
puts "coupling: no input of a block is flagged"
