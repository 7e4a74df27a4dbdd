# Partition abstract and timing views

source [file dirname [info script]]/common.tcl

set views $build/views
file mkdir $views

# Copy the constraints without the ports' driving cells.
# A timing model counts an input's driving cell into every arc, which would hide a share of
# the clock port's delay from the top, so the views see ideal input edges.
set file [open $::env(FLOW_SDC)]
set constraints [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\M.*$} $constraints "" constraints
set view_sdc $views/${level}_views.sdc
set file [open $view_sdc w]
puts -nonewline $file $constraints
close $file
set ::env(FLOW_SDC) $view_sdc

# Read this session's corner alone, with the parasitics extracted for it.
# With several corners loaded, every view would get the slow corner's clock-to-output times.
read_timing_views
read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layout_rules
set parasitics $build/spef/${level}_$corner.spef
read_spef $parasitics
puts "views: parasitics $parasitics"

# Write the timing view of this corner
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
puts "views: wrote the $corner timing view"
if {$corner ne "slow"} {
  exit
}

# Write the abstract.
# Each layer that the partition uses is blocked over the die, apart from the pins.
write_abstract_lef -bloat_occupied_layers $views/$level.lef
puts "views: wrote the abstract"
