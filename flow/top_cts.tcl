# Top-level clock tree

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl
source $flow_dir/top_corners.tcl

open_stage 3_place 0

# Route the clock trunks on Metal4 and above.
# The strip's branch crosses the column in one unbuffered wire, and on Metal5 it is several
# times faster than on the thin lower layers.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Release the ingress framers from their fences.
# The fences kept the placer from pulling framer logic east of the column. With the cells
# placed they would only keep clock buffers out of the strip, and the tree would then drive
# the strip's registers from across the column.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Give the strip's registers a branch of their own.
# Left to itself the tree builder splits the die into halves that straddle the partition
# column, and its upper levels cross the column back and forth through the channels, on
# drivers sized for the placement's estimate. The strip's registers hang instead on one
# buffer at the west mouth of the middle channel, which a buffer at the east mouth drives
# through the channel, so the core clock crosses the column once, on a strong driver. Both
# are kept as placed, and the builder grows the subtrees above and below them.
set dbu [$block getDbUnitsPerMicron]
set column [[$block findInst [lindex $partitions 0]] getBBox]
set strip_east [$column xMin]
set lower [[$block findInst [lindex $partitions 2]] getBBox]
set upper [[$block findInst [lindex $partitions 1]] getBBox]
set channel_middle [expr {([$lower yMax] + [$upper yMin]) / 2.0 / $dbu}]
set strip_sinks {}
foreach iterm [[$block findNet core_clk] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[lindex [$inst getLocation] 0] < $strip_east} {
    lappend strip_sinks [$inst getName]/[[$iterm getMTerm] getName]
  }
}
set strip_buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $strip_sinks] \
  -location [list [expr {double($strip_east) / $dbu - 20}] $channel_middle] \
  -buffer_name strip_clock -net_name strip_clock]
set strip_input [get_pins -of_objects $strip_buffer -filter "direction == input"]
set feed_buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $strip_input \
  -location [list [expr {double([$column xMax]) / $dbu + 20}] $channel_middle] \
  -buffer_name strip_feed -net_name strip_feed]
set_dont_touch [list $strip_buffer $feed_buffer]
puts [format "strip clock: %d sinks through the channel at %.1f um" [llength $strip_sinks] $channel_middle]

# Build the clock trees of core_clk, pclk and tck.
# The Liberty fanout limit of 8 binds clock nets too, so a leaf cluster holds at most 8
# sinks, and the root is buffered at most 160 um apart. The partitions' timing views carry
# the insertion delay of their own trees on core_clk, which the builder adds to the arrival
# at each partition's clock pin, so the top's registers are balanced with the partitions'
# registers rather than with their pins. A hook of the tool layer may add the router's own
# options, such as a bound on the skew that it spends on timing. The tree's cells are named,
# since left to choose on this die the builder can fall back on the weakest buffers alone,
# which adds about 40% to the insertion delay.
set cluster_size 8
set buffer_distance 160
set tree_skew 0.35
set clock_cells {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_8 sg13g2_buf_16}
set tree_options {}
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/cts.tcl]} {
  source $::env(FLOW_HOOKS)/cts.tcl
}
clock_tree_synthesis -sink_clustering_size $cluster_size -distance_between_buffers $buffer_distance \
  -buf_list $clock_cells {*}$tree_options
report_cts -out_file $build/reports/4_cts.cts.rpt

# Take the wide-spacing rule off the clock wire that crosses the column.
# The channel is full of the framers' configuration, and the crossing's rule would send it
# round another corridor, millimetres longer.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set west 0
  set east 0
  foreach iterm [$net getITerms] {
    set x [lindex [[$iterm getInst] getLocation] 0]
    incr west [expr {$x < [$column xMin]}]
    incr east [expr {$x > [$column xMax]}]
  }
  if {$west && $east} {
    $net setNonDefaultRule NULL
    puts "strip clock: [$net getName] crosses the column without a non-default rule"
  }
}

# Read the constraints again against the tree.
# Port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree 4_cts_tree
report_partition_clocks 4_cts_tree

# Set each clock buffer over a pair of TopMetal1 straps.
# Clock buffers are the strongest loads among the top's cells. One midway between two straps
# draws its current along 12 um of Metal1 rail, and the tree builder packs several into one
# such span, which raised the static drop at the strip's clock feed by 2 mV. Over a pair, a
# buffer draws straight from the via stacks of both rails. The tree builder also stacks chains
# of balancing buffers in one place (twelve in 40 x 16 um below the notch), which made an IR hot
# spot, so each buffer takes the nearest pair within reach with no other clock buffer within
# the gap along it, or else the nearest pair, and the legalizer spreads the rest.
set pair_gap [expr {round(($strap_width + $strap_spacing) * $dbu)}]
set metal [[[ord::get_db] getTech] findLayer $strap_layer]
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
set pairs [lsort -integer -index 0 $pairs]
set reach [expr {round($clock_buffer_reach * $strap_pitch * $dbu)}]
set gap [expr {round($clock_buffer_gap * $dbu)}]
set moved 0
set moved_length 0
set taken [dict create]
set clock_buffers [lmap inst [$block getInsts] {
  set name [$inst getName]
  expr {[string match clkbuf_* $name] || [string match strip_feed* $name] || [string match strip_clock* $name] ? $inst : [continue]}
}]
foreach inst $clock_buffers {
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set nearest ""
  foreach pair $pairs {
    lassign $pair x low high
    if {$center_y < $low || $center_y > $high || abs($x - $center_x) > $reach} {
      continue
    }
    if {$nearest eq "" || abs($x - $center_x) < abs($nearest - $center_x)} {
      set nearest $x
    }
    set free 1
    foreach y [expr {[dict exists $taken $x] ? [dict get $taken $x] : {}}] {
      if {abs($y - $center_y) < $gap} {
        set free 0
        break
      }
    }
    if {$free && ($best eq "" || abs($x - $center_x) < abs($best - $center_x))} {
      set best $x
    }
  }
  if {$best eq ""} {
    set best $nearest
  }
  if {$best eq ""} {
    continue
  }
  dict lappend taken $best $center_y
  $inst setLocation [expr {[$box xMin] + $best - $center_x}] [$box yMin]
  incr moved
  incr moved_length [expr {abs($best - $center_x)}]
}
puts [format "clock buffers: %d of %d set over %d strap pairs, %.1f um moved on average" $moved \
  [llength $clock_buffers] [llength $pairs] [expr {$moved ? double($moved_length) / $moved / $dbu : 0}]]

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Rebuild the reset trees.
# Rounds of repair at placement string long chains of buffers along the synchronized resets,
# which reach the configuration registers at both ends of the band, and the recovery checks
# then fail. Those buffers are taken out here, all but the buffers at the ports, and the
# repair below buffers each reset net anew from the placed registers.
set reset_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B" && [$iterm getNet] ne "NULL"} {
      dict set reset_nets [[$iterm getNet] getName] 1
    }
  }
}
set reset_buffers {}
set frontier [dict keys $reset_nets]
while {[llength $frontier]} {
  set next {}
  foreach name $frontier {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      if {[$inst isDoNotTouch] || [lsearch -exact $reset_buffers [$inst getName]] >= 0 ||
          ($input ne "NULL" && [llength [$input getBTerms]])} {
        continue
      }
      lappend reset_buffers [$inst getName]
      if {$input ne "NULL" && ![dict exists $reset_nets [$input getName]]} {
        dict set reset_nets [$input getName] 1
        lappend next [$input getName]
      }
    }
  }
  set frontier $next
}
if {[llength $reset_buffers]} {
  remove_buffers {*}$reset_buffers
}
puts "reset trees: [llength $reset_buffers] buffers taken out"

# Drive the nets that cross the column from strong buffers
drive_crossings 4_cts

# Repair slew, load and fanout, then setup, then hold.
# Extraction takes some of the hold that the repair leaves, so hold is repaired to a margin
# of 0.1 ns.
set setup_margin 0.1
set hold_margin 0.1
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Put a buffer back at every input port that now drives logic directly.
# Setup repair can take out a port's buffer on a short path (seen on core_rst_n), and each
# switching port needs a buffer between it and the logic.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  set loads 0
  foreach sink [$net getITerms] {
    set master [[[$sink getInst] getMaster] getName]
    if {[string match *antenna* $master]} {
      continue
    }
    incr loads
    if {![regexp {^sg13g2_(buf|dly)} $master]} {
      set bare 1
    }
  }
  if {$loads > 1} {
    set bare 1
  }
  if {$bare} {
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
      -buffer_name port_$name -net_name port_$name
    puts "4_cts: buffer put back at input [$bterm getName]"
  }
}

# Legalize the repairs
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_tree 4_cts
report_partition_clocks 4_cts
report_corners 4_cts
save_stage 4_cts
