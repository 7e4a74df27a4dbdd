# Coupling analysis of a routed top

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl
source $flow_dir/top_corners.tcl
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Open the layout in a session of its own.
# The analysis warns once a session, so an earlier warning could hide a later one.
read_corner_views
read_db $::env(FLOW_START)/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layout_rules
set_dont_use $dont_use_cells

# Analyse, and stop on any flagged input of a block
set ::coupling_check_only 1
source $flow_dir/coupling.tcl
puts "coupling check: no input of a block is flagged in $::env(FLOW_START)"
