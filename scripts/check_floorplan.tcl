# Floorplan and scan check

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set database $build/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set flow_dir [file normalize [file dirname [file normalize [info script]]]/../flow]
source $flow_dir/$level/config.tcl

set failures 0
proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "check $name: ok, $detail"
  } else {
    puts "check $name: FAIL, $detail"
    incr failures
  }
}

puts "check: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Utilization: cells and macros over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The core of an L-shaped die is its box less the notch, inset like the outer edges
set core [$block getCoreArea]
set die_box [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set notch {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die_box xMin] && $x < [$die_box xMax] && $y > [$die_box yMin] && $y < [$die_box yMax]} {
    set notch [list $x $y]
  }
}
if {[llength $notch]} {
  lassign $notch notch_x notch_y
  set core_notch_x [expr {$notch_x - ([$die_box xMax] - [$core xMax])}]
  set core_notch_y [expr {$notch_y - ([$die_box yMax] - [$core yMax])}]
  set core_area [expr {$core_area - double([$core xMax] - $core_notch_x) * ([$core yMax] - $core_notch_y)}]
}
set core_area [expr {$core_area / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
check utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% of %.0f um2 against %.0f%% +- %.0f" [expr {100 * $utilization}] $core_area \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# The notch holds no row and no cell
if {[llength $notch]} {
  set inside 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      incr inside
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      incr inside
    }
  }
  check notch [expr {$inside == 0}] [format "%d rows or cells beyond the notch corner at %.2f, %.2f um" \
    $inside [microns $notch_x] [microns $notch_y]]
}

# Macros: placed, fixed, and in their planned orientation
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {$level eq "fec_channel"} {
  foreach inst $macros {
    set box [$inst getBBox]
    set upper [expr {[microns [$box yMin]] > $die_height / 2}]
    set wanted [expr {$upper ? "R0" : "MX"}]
    check orientation [expr {[$inst getOrient] eq $wanted && [$inst isFixed]}] \
      "[$inst getName] is [$inst getOrient] [$inst getPlacementStatus], planned $wanted"
  }
  check macros [expr {[llength $macros] == 4}] "[llength $macros] banks"
} else {
  set column {}
  foreach inst $macros {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $partition_master} {
      check orientation [expr {[$inst getOrient] eq "R0" && [$inst isFixed]}] \
        "$name is [$inst getOrient] [$inst getPlacementStatus], planned R0"
      lappend column [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [[$inst getBBox] xMin] $name]
    } else {
      check orientation [expr {[$inst getOrient] in {R0 MX} && [$inst isFixed]}] \
        "$name is [$inst getOrient] [$inst getPlacementStatus], planned R0 or MX"
      set notch_y [expr {$die_height * (1.0 - $notch_share)}]
      check fifo_below_notch [expr {[microns [[$inst getBBox] yMax]] < $notch_y}] \
        [format "%s top at %.1f um, notch at %.1f um" $name [microns [[$inst getBBox] yMax]] $notch_y]
    }
  }
  set column [lsort -integer -index 0 $column]
  check partitions [expr {[llength $column] == 4}] "[llength $column] partitions"
  set order [lmap item [lreverse $column] {lindex $item 3}]
  check column_order [expr {$order eq $partitions}] "north to south: $order"
  for {set index 1} {$index < [llength $column]} {incr index} {
    set gap [microns [expr {[lindex $column $index 0] - [lindex $column [expr {$index - 1}] 1]}]]
    check channel [expr {$gap <= 30.0 + 1e-6 && $gap > 0}] \
      [format "%.2f um between %s and %s" $gap [lindex $column [expr {$index - 1}] 3] [lindex $column $index 3]]
  }
  set west_edges [lsort -unique [lmap item $column {lindex $item 2}]]
  check column_line [expr {[llength $west_edges] == 1}] "west edges at [lmap x $west_edges {microns $x}] um"
}

# Keep-outs: no cell inside a macro or a placement blockage
set offenders 0
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach other [concat [lmap macro $macros {$macro getBBox}] $blockages] {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      incr offenders
      if {$offenders <= 5} {
        puts "  [$inst getName] lies in a keep-out"
      }
      break
    }
  }
}
check keepouts [expr {$offenders == 0}] "$offenders cells in macros or blockages, [llength $blockages] blockages"

# Pin sides and layers
proc edge_of {box} {
  global die_width die_height
  set x1 [microns [$box xMin]]
  set x2 [microns [$box xMax]]
  set y1 [microns [$box yMin]]
  set y2 [microns [$box yMax]]
  if {$x1 <= 0.001} { return west }
  if {$y1 <= 0.001} { return south }
  if {abs($x2 - $die_width) <= 0.001} { return east }
  if {abs($y2 - $die_height) <= 0.001} { return north }
  return inner
}

set misplaced 0
set highest_signal 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set highest_signal [expr {max($highest_signal, [$layer getRoutingLevel])}]
      set side [edge_of $box]
      if {$level eq "fec_channel"} {
        set wanted east
        foreach pattern $west_pins {
          if {[string match $pattern $name]} {
            set wanted west
          }
        }
      } else {
        set wanted {}
        foreach {sides patterns} [list west $west_pins south $south_pins inner $notch_pins] {
          foreach pattern $patterns {
            if {[string match $pattern $name]} {
              set wanted $sides
            }
          }
        }
      }
      if {$side ne $wanted} {
        incr misplaced
        if {$misplaced <= 5} {
          puts "  $name lies on the $side edge, planned $wanted"
        }
      }
    }
  }
}
check pin_sides [expr {$misplaced == 0}] "$misplaced signal pins off their planned edge"
set top_routing [[$tech findLayer $max_routing_layer] getRoutingLevel]
check pin_layers [expr {$highest_signal <= $top_routing}] \
  "highest signal pin on routing level $highest_signal, routing up to $max_routing_layer"

# Supply pins
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set layers {}
  set count 0
  set sides {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
        incr count
        if {$level ne "fec_channel"} {
          set x [microns [$box xMin]]
          set y [microns [$box yMin]]
          lappend sides [expr {$x < 50.0 ? "west" : ($y < 50.0 ? "south" : "inner")}]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$level eq "fec_channel"} {
    check supply_pins [expr {$layers eq $supply_pin_layer && $count > 0}] "$net_name: $count pins on $layers"
  } else {
    set sides [lsort -unique $sides]
    check supply_taps [expr {$layers eq $top_strap_layer && $count == $supply_taps && [llength [lsearch -all -not $sides west]] == [llength [lsearch -all -inline $sides south]]}] \
      "$net_name: $count taps on $layers, edges $sides"
  }
}

# Routing layers of the flow's settings
set limit_layer [expr {$level eq "fec_channel" ? "Metal5" : "TopMetal1"}]
check routing_layers [expr {$max_routing_layer eq $limit_layer}] "signals route $min_routing_layer to $max_routing_layer"

# Scan chains: follow each from its scan input to its scan output.
# A link is a scan flop's SCD, a partition's scan input, or the scan output port, reached
# through the buffers that repair put on the net (a long net can carry a dozen or more).
proc next_link {net out_term {depth 0}} {
  global scan_cells
  if {[$out_term getNet] eq $net} {
    return [list port NULL $net]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] getName] in $scan_cells && $pin eq "SCD"} {
      return [list flop $inst [[$inst findITerm Q] getNet]]
    }
    if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      return [list partition $inst [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]]
    }
  }
  if {$depth >= 64} {
    return {"" NULL NULL}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
      continue
    }
    set found [next_link [[$inst findITerm X] getNet] $out_term [expr {$depth + 1}]]
    if {[lindex $found 0] ne ""} {
      return $found
    }
  }
  return {"" NULL NULL}
}

set chain_file $build/scan_chains.txt
set scan_cells [dict values $scan_twins]
set on_chain [dict create]
set chains_ok 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    check chain_$chain 0 "scan ports missing"
    continue
  }
  set net [$in_term getNet]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length < 100000} {
    if {[$out_term getNet] eq $net} {
      set ended 1
      break
    }
    lassign [next_link $net $out_term] kind inst next
    if {$kind eq "flop"} {
      dict set on_chain [$inst getName] $chain
    }
    if {$kind ne ""} {
      incr length
    }
    set net $next
  }
  lappend lengths $length
  if {$ended} {
    incr chains_ok
  }
  check chain_$chain $ended "$length elements from scan_in\[$chain\] to scan_out\[$chain\]"
}
check chains [expr {$chains_ok == $scan_chains}] "$chains_ok of $scan_chains chains complete, lengths $lengths"

set unchained 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_cells && ![dict exists $on_chain [$inst getName]]} {
    incr unchained
  }
}
check scan_flops [expr {$unchained == 0}] "[dict size $on_chain] scan flops on chains, $unchained off them"

if {$failures} {
  puts "check: FAIL, $failures mismatches"
  exit 1
}
puts "check: PASS"
