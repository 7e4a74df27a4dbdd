# Top-level placement

source [file dirname [info script]]/common.tcl

load_stage 2_scan

set block [ord::get_db_block]

# Place globally.
# The placer makes no repairs here, so that every buffer comes from the repair step below.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# Fence the cells that repair adds beside the framers.
# The legalizer keeps cells outside a group out of its region. A cell that a repair added,
# that drives or loads members of one framer's group and of no other, and that stands within
# reach of that group's region, joins the group.
set synthesized [dict create]
foreach inst [$block getInsts] {
  dict set synthesized [$inst getName] 1
}
set fence_reach [expr {round(300 * [$block getDbUnitsPerMicron])}]

proc fence_new_cells {} {
  global block synthesized fence_reach
  set members [dict create]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      dict set members [$inst getName] $group
    }
  }
  for {set round 0} {$round < 8} {incr round} {
    set added 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [dict exists $synthesized [$inst getName]] ||
          [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      set groups {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set owner [$other getInst]
          if {$owner ne $inst && [dict exists $members [$owner getName]]} {
            lappend groups [dict get $members [$owner getName]]
          }
        }
      }
      set groups [lsort -unique $groups]
      if {[llength $groups] != 1} {
        continue
      }
      set group [lindex $groups 0]
      set box [lindex [[$group getRegion] getBoundaries] 0]
      lassign [$inst getLocation] x y
      if {$x < [$box xMin] - $fence_reach || $x > [$box xMax] + $fence_reach ||
          $y < [$box yMin] - $fence_reach || $y > [$box yMax] + $fence_reach} {
        continue
      }
      $group addInst $inst
      dict set members [$inst getName] $group
      incr added
    }
    if {!$added} {
      break
    }
  }
  foreach group [$block getGroups] {
    puts "[$group getName]: [llength [$group getInsts]] cells"
  }
}

# Buffer the ports and repair slew, load and fanout
buffer_ports
repair_design

fence_new_cells

# Place again from there, with the buffers in the strip, and repair the moved nets
global_placement -incremental -timing_driven -density $place_density -keep_resize_below_overflow 0
repair_design
fence_new_cells


# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach pin {A CLK} {
      if {[$driver findITerm $pin] ne "NULL"} {
        set input [$driver findITerm $pin]
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Link a pin into a chain after the net before it
proc chain_to {iterm previous} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    remove_dead_tie $old
  }
  $iterm connect $previous
}

# Take out a tie cell that drives nothing any more
proc remove_dead_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Give an output pin a net to chain from
proc net_of {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Order flops in bands from west to east, alternating direction.
# The strip's flops come first and the others after them, so that a chain crosses the
# partition column once rather than in every band.
set strip_limit [[[$block findInst [lindex $partitions 0]] getBBox] xMin]
proc snake {flops} {
  global block strip_limit
  set band [expr {round(4 * 3.78 * [$block getDbUnitsPerMicron])}]
  set ordered {}
  foreach side {strip rest} {
    set bands [dict create]
    foreach flop $flops {
      if {([lindex $flop 1] < $strip_limit) == ($side eq "strip")} {
        dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
      }
    }
    set eastward 1
    foreach key [lsort -integer [dict keys $bands]] {
      if {$eastward} {
        lappend ordered {*}[lsort -integer -index 1 [dict get $bands $key]]
      } else {
        lappend ordered {*}[lsort -integer -decreasing -index 1 [dict get $bands $key]]
      }
      set eastward [expr {!$eastward}]
    }
  }
  return $ordered
}

# Sort the scan flops by clock
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $scan_twins]} {
    continue
  }
  lassign [$inst getLocation] x y
  switch [clock_source [$inst findITerm CLK]] {
    core_clk {
      lappend core_flops [list $inst $x $y]
    }
    pclk {
      lappend apb_flops [list $inst $x $y]
    }
    default {
      error "scan flop [$inst getName] has no clock from core_clk or pclk"
    }
  }
}

# Find the partition pin that a net drives, through the buffers on it
proc driven_block_pin {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  if {$depth < 8} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set found [driven_block_pin [[$inst findITerm X] getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# Stitch the chains.
# Chain k starts with two chains of partition u_channel(k/2), which the RTL joins to port
# scan_in[k]. The core flops are split by height into eight equal parts, and each chain takes
# a part beside its partition, from the partition column eastward and back to the west edge.
# Chain 8 takes the pclk flops. No chain may end on a synchronizer's first stage.
set core_flops [lsort -integer -decreasing -index 2 $core_flops]
set core_chains [expr {$scan_chains - 1}]
set per_chain [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
set order_file [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]

  # Start after the partition chains that the port drives, or at the port
  if {$chain < $core_chains} {
    set head [driven_block_pin [$in_term getNet]]
    if {$head eq ""} {
      error "scan_in\[$chain\] drives no partition"
    }
    set partition [$head getInst]
    set first [string trim [string map {scan_in ""} [[$head getMTerm] getName]] {[]}]
    set second [expr {$first + 1}]
    set link [[$partition findITerm "scan_out\[$first\]"] getNet]
    if {$link eq "NULL" || $link ne [[$partition findITerm "scan_in\[$second\]"] getNet]} {
      error "[$partition getName] chains $first and $second are not joined in the netlist"
    }
    set previous [net_of [$partition findITerm "scan_out\[$second\]"] "[$partition getName]_scan_out_$second"]
    puts $order_file "$chain [$partition getName]/scan_in\[$first\]"
    puts $order_file "$chain [$partition getName]/scan_in\[$second\]"
    set part [expr {2 * [lsearch $partitions [$partition getName]] + $first / 2}]
    set members [lreverse [snake [lrange $core_flops [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]]]]
  } else {
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_term connect $previous
    }
    set members [snake $apb_flops]
  }

  # Keep a synchronizer's first stage off the chain's end
  set last [lindex $members end]
  if {[string match *meta* [[lindex $last 0] getName]]} {
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
      if {![string match *meta* [[lindex $members $index 0] getName]]} {
        break
      }
    }
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
  }

  foreach flop $members {
    set inst [lindex $flop 0]
    chain_to [$inst findITerm SCD] $previous
    set previous [net_of [$inst findITerm Q] "[$inst getName]_scan_q"]
    puts $order_file "$chain [$inst getName]"
  }

  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set old [$out_term getNet]
  $out_term disconnect
  if {$old ne "NULL"} {
    remove_dead_tie $old
  }
  $out_term connect $previous
  puts "scan chain $chain: [llength $members] top flops"
}
close $order_file

# Repair the chain links.
# A link can run between two bands or across the column, and a flop at its start may also
# drive a reset or configuration tree.
estimate_parasitics -placement
repair_design
fence_new_cells
detailed_placement

# Repair setup on the placed wires.
# The framers' logic spreads between the west pins, the partitions and the configuration
# registers east of the column, which the placer alone leaves too long.
estimate_parasitics -placement
repair_timing -setup
fence_new_cells
detailed_placement
check_placement -verbose
check_stage 3_place

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
write_verilog $build/3_place.v
