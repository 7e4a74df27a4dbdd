# Parasitics of one corner from the routed layout
#
# One extraction a corner feeds the level's timing views, the flat timing across the
# hierarchy and the hand-off: slow on the maximum RC, fast on the minimum, typical on the
# nominal.

source [file dirname [info script]]/common.tcl

set out $build/spef
file mkdir $out
set spef $out/${level}_$corner.spef
file delete -force $spef

# Rules of the corner, as flow/rc_rules.tcl writes them
source $flow_dir/rc_rules.tcl
set rules [corner_rules $corner $out/${level}_$corner.rules extract]

# Extract the routed layout
read_timing_views
read_db $build/6_final.odb
set_layout_rules
extract_parasitics -ext_model_file $rules
write_spef $spef

set nets 0
set handle [open $spef]
while {[gets $handle line] >= 0} {
  incr nets [string match "\\*D_NET *" $line]
}
close $handle
if {!$nets} {
  error "$spef holds no nets"
}

# Time the functional mode on it.
# Port delays count from the mean clock arrival, so the parasitics come before the
# constraints, and again after them for the loads that the constraints set.
read_spef $spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_constraints
set_propagated_clock [all_clocks]
read_spef $spef
puts [format "extract: %s %s, %d nets, func setup slack %.3f ns, hold slack %.3f ns" \
  $level $corner $nets [worst_slack -max] [worst_slack -min]]
