# Hand-off constraints of one mode

source [file dirname [file normalize [info script]]]/../flow/common.tcl

set out $::env(HANDOFF_OUT)
set mode $::env(HANDOFF_MODE)
if {$mode ni {func shift mbist}} {
  error "unknown mode $mode"
}
set sdc $out/${level}_$mode.sdc
set spef $build/spef/${level}_$corner.spef
file delete -force $sdc

# Read the routed layout with this corner's parasitics
read_timing_views
read_db $build/6_final.odb
read_spef $spef

# Read the constraints in this mode.
# Port delays count from the mean clock arrival, so the parasitics come first. The loads
# that the constraints set are timed rightly only once the parasitics are read again.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_constraints
set_propagated_clock [all_clocks]
read_spef $spef
write_sdc $sdc

# Check that the file holds the mode
set handle [open $sdc]
set text [read $handle]
close $handle
set clocks [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+)} $text]
if {![llength $clocks]} {
  error "$sdc holds no clock"
}
foreach port {scan_en test_mode} {
  if {![regexp -line "^set_case_analysis (\[01\]) \\\[get_ports \\{$port\\}\\\]" $text -> value($port)]} {
    error "$sdc holds no case analysis on $port"
  }
}
set delays [regexp -all -line {^set_(input|output)_delay } $text]
puts [format "handoff sdc: %s %s, %s, scan_en %s, test_mode %s, %d port delays" $level $mode \
  [join [lmap {match name period} $clocks {format "%s %.2f ns" $name $period}] ", "] \
  $value(scan_en) $value(test_mode) $delays]
puts [format "handoff sdc: %s %s at the %s corner, setup slack %.3f ns, hold slack %.3f ns" \
  $level $mode $corner [worst_slack -max] [worst_slack -min]]
