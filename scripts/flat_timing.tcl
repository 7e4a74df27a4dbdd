# Flat clock tree and timing across the hierarchy

# Specification's targets for the core clock tree, in ns
set max_insertion 5.1
set max_skew 0.7

proc fail {message} {
  puts "flat: FAIL, $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  fail "$name is not set"
}

proc readable {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  return $file
}

# Inputs: the top's routed netlist and parasitics, the partition's, and the instances that
# place the partition
set top [setting FLOW_LEVEL]
set build [setting FLOW_BUILD]
set corner [setting FLOW_CORNER slow]
set top_netlist [readable [setting FLOW_NETLIST]]
set sdc [readable [setting FLOW_SDC]]
set top_spef [readable [setting FLAT_SPEF]]
set mode [setting FLAT_MODE func]
set macros [setting FLAT_MACROS]
set instances [setting FLAT_INSTANCES none]
if {$instances ne "none"} {
  set partition_netlist [readable [setting FLAT_PARTITION_NETLIST]]
  set partition_spef [readable [setting FLAT_PARTITION_SPEF]]
} else {
  set instances {}
}
set_thread_count [setting FLOW_THREADS 4]
file mkdir $build
set prefix $build/${corner}_$mode
puts "flat: $top at the $corner corner in $mode mode, partitions [expr {[llength $instances] ? $instances : "none"}]"

# Read the corner's cells and memories
set corners {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C} typical {typ_1p20V_25C typ_1p20V_25C}}
if {![dict exists $corners $corner]} {
  fail "unknown corner $corner"
}
lassign [dict get $corners $corner] cell_corner sram_corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty [readable $platform/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro $macros {
  set view ""
  # The kit's own view first: the platform's copy of the bank's views gives A_DOUT's maximum
  # capacitance as "6.4e-14", which reads as a limit of zero picofarads
  foreach folder [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib $platform/lib] {
    if {$view eq "" && [file readable $folder/${macro}_$sram_corner.lib]} {
      set view $folder/${macro}_$sram_corner.lib
    }
  }
  if {$view eq ""} {
    fail "no $sram_corner view of $macro"
  }
  read_liberty $view
}

# Link both levels into one design
read_verilog $top_netlist
if {[llength $instances]} {
  read_verilog $partition_netlist
}
link_design $top

# Read each level's parasitics, the partition's once for each of its instances
puts "flat: parasitics read: $top_spef[expr {[llength $instances] ? ", $partition_spef for each partition" : ""}]"
read_spef $top_spef
foreach instance $instances {
  if {![llength [get_cells -quiet $instance]]} {
    fail "no instance $instance in $top"
  }
  read_spef -path $instance $partition_spef
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set missing {}
set partial {}
set found 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
    set section [expr {$partly eq "" ? "missing" : "partial"}]
    incr found
  } elseif {[string trim $line] ne "" && $section ne ""} {
    lappend $section [string trim $line]
  }
}
if {$found != 2} {
  fail "cannot read the parasitic annotation report"
}

# Leave out drivers of nets that reach nothing, such as a spare tie cell
set dangling 0
foreach name $missing {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
      incr dangling
      set missing [lsearch -all -inline -not -exact $missing $name]
    }
  }
}
puts "flat: parasitics missing on [llength $missing] drivers, partly missing on [llength $partial], $dangling drivers reach nothing"
foreach name [lrange [concat $missing $partial] 0 4] {
  puts "  $name"
}

# Constrain the mode on the built clock tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set extra_sdc [setting FLAT_EXTRA_SDC none]
if {$extra_sdc ne "none"} {
  puts "flat: extra constraints from $extra_sdc"
  read_sdc [readable $extra_sdc]
}
set_propagated_clock [all_clocks]

# Gather the core clock sinks: registers and every memory clock pin
set sinks [dict create]
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set memory_pins 0
foreach macro $macros {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[string match *_CLK [get_name $pin]]} {
        dict set sinks [get_full_name $pin] $pin
        incr memory_pins
      }
    }
  }
}
if {![dict size $sinks]} {
  fail "no core_clk sinks found"
}

# Measure each sink's rising-edge arrival: insertion at the latest late arrival, skew over the
# arrivals midway between early and late, so that OCV on the shared trunk is not counted as skew
set report [open ${prefix}.clock.rpt w]
puts $report "pin early late"
set arrivals {}
set level_counts [dict create]
foreach name [dict keys $sinks] {
  set pin [dict get $sinks $name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    fail "no core_clk arrival at $name"
  }
  lappend arrivals [list $name $early $late [expr {($early + $late) / 2}]]
  set level [expr {[string first / $name] > 0 && [lindex [split $name /] 0] in $instances ? [lindex [split $name /] 0] : $top}]
  dict incr level_counts $level
  puts $report [format "%s %.4f %.4f" $name $early $late]
}
close $report
set by_late [lsort -real -index 2 $arrivals]
set by_middle [lsort -real -index 3 $arrivals]
set insertion [lindex $by_late end 2]
set skew [expr {[lindex $by_middle end 3] - [lindex $by_middle 0 3]}]
puts "flat: [llength $arrivals] core clock sinks ($memory_pins memory clock pins): [join [lmap {level count} $level_counts {format "%s %d" $level $count}] {, }]"
puts [format "flat: latest arrival %.3f ns at %s" $insertion [lindex $by_late end 0]]
puts [format "flat: earliest arrival %.3f ns at %s" [lindex $by_middle 0 3] [lindex $by_middle 0 0]]
set failures 0
if {$insertion <= $max_insertion} {
  puts [format "flat: ok, insertion %.3f ns, limit %.1f" $insertion $max_insertion]
} else {
  puts [format "flat: FAIL, insertion %.3f ns, limit %.1f" $insertion $max_insertion]
  incr failures
}
if {$skew <= $max_skew} {
  puts [format "flat: ok, skew %.3f ns, limit %.1f" $skew $max_skew]
} else {
  puts [format "flat: FAIL, skew %.3f ns, limit %.1f" $skew $max_skew]
  incr failures
}

# Time setup and hold across the hierarchy
set timing ${prefix}.timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay min -group_path_count 10 -digits 3 >> $timing
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
foreach {check slack total} [list setup $setup $setup_total hold $hold $hold_total] {
  if {![string is double -strict $slack]} {
    fail "no $check slack"
  }
  if {$slack >= 0} {
    puts [format "flat: ok, %s slack %.3f ns" $check $slack]
  } else {
    puts [format "flat: FAIL, %s slack %.3f ns, total %.3f ns, see %s" $check $slack $total $timing]
    incr failures
  }
}

# Slew and load against Liberty's and the constraints' limits over both levels
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -violators -digits 4}
set report [open ${prefix}.electrical.rpt w]
puts $report $electrical
close $report
set over [regexp -all -line {\(VIOLATED\)\s*$} $electrical]
if {$over == 0 && [regexp {VIOLATED} $electrical]} {
  fail "cannot read the slew and load report"
}
if {$over} {
  puts "flat: FAIL, $over pins over their slew or load limit, see ${prefix}.electrical.rpt"
  incr failures
} else {
  puts "flat: ok, no pin over its slew or load limit"
}

# Note the pin nearest its slew limit
with_output_to_variable nearest {report_check_types -max_slew -digits 3}
if {![regexp -line {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $nearest -> pin limit slew slack]} {
  fail "cannot read the slew report"
}
puts "flat: least slew slack $slack ns at $pin, slew $slew ns against $limit ns"

# Worst paths across the partitions' ports: those that start or end inside a partition and
# cross its edge, clock pins left out
if {[llength $instances]} {
  set boundary {}
  foreach instance $instances {
    foreach pin [get_pins $instance/*] {
      if {![string match *clk* [get_name $pin]]} {
        lappend boundary $pin
      }
    }
  }
  if {![llength $boundary]} {
    fail "no partition ports found"
  }
  set report [open ${prefix}.boundary.rpt w]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -through $boundary -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      fail "no $check path across the partitions' ports"
    }
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    set slack [get_property $worst slack]
    if {![string is double -strict $slack]} {
      fail "no $check slack across the partitions' ports"
    }
    set from [get_full_name [get_property $worst startpoint]]
    set to [get_full_name [get_property $worst endpoint]]
    puts [format "flat: %s slack across the partitions' ports %.3f ns, from %s to %s" $check $slack $from $to]
    puts $report [format "%s slack %.3f ns, from %s to %s" $check $slack $from $to]
  }
  close $report
  report_checks -path_delay min -through $boundary -group_path_count 5 -digits 3 >> ${prefix}.boundary.rpt
}

if {[llength $missing] || [llength $partial]} {
  puts "flat: FAIL, parasitics incomplete"
  incr failures
}
if {$failures} {
  puts "flat: FAIL, $failures problems"
  exit 1
}
puts "flat: PASS"
