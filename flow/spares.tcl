# Spare cells and fill on a routed layout

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Count the logic cells, without fill, taps and macros
proc count_logic_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
      incr count
    }
  }
  return $count
}

# Remove every fill cell and keep its name, master, place and orientation.
# Only the fill cells that a new cell overlaps are left out when the rows are filled again,
# so that the rest keep their names and places.
proc take_out_fill {} {
  set ::removed_fill {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend ::removed_fill [list [$inst getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }
  return [llength $::removed_fill]
}

# Put back each removed fill cell that no cell outside keep overlaps, then fill the gaps
# left with new cells. Returns the number of fill cells that did not come back.
proc put_back_fill {keep} {
  global fill_cells
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Collect the spans of the cells outside keep, by each row that they cover
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set spans {}
  foreach inst [$block getInsts] {
    if {[dict exists $keep [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set row [expr {[$box yMin] / $row_height}]} {$row * $row_height < [$box yMax]} {incr row} {
      dict lappend spans $row [list [$box xMin] [$box xMax]]
    }
  }

  set restored 0
  foreach record $::removed_fill {
    lassign $record name master_name x y orient status
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set row [expr {$y / $row_height}]
    set overlapped 0
    if {[dict exists $spans $row]} {
      foreach span [dict get $spans $row] {
        lassign $span left span_right
        if {$x < $span_right && $left < $right} {
          set overlapped 1
          break
        }
      }
    }
    if {$overlapped} {
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
  }
  set removed [expr {[llength $::removed_fill] - $restored}]

  # Fill the rest under names of their own
  filler_placement -prefix ECO_FILL_ $fill_cells
  global_connect
  return $removed
}

# Short name of a spare master: sg13g2_nand2_1 gives nand2
proc spare_kind {master} {
  regsub {^sg13g2_} $master {} kind
  regsub {_\d+$} $kind {} kind
  return $kind
}

# Add groups of spare cells at spare_sites, one group a site, each of the mix in spare_mix.
# Every input of a group, clock and reset included, hangs on the group's tie-low cell, and
# outputs stay open. A metal-only change later joins a flop's clock to a nearby leaf net and
# its reset to a reset net. Flops get no dont_touch, since that stops the tree builder in a
# later repair; the other spares keep theirs so that no repair sweeps them away.
# Cells in keep stay where they are; every other placed cell is legalized with the spares.
# Writes $build/spares.txt and returns the number of cells added.
proc add_spares {keep} {
  global spare_mix spare_sites build level
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set logic_cells [count_logic_cells]

  # Create the groups around their sites
  set spares {}
  set group 0
  foreach {site_x site_y} $spare_sites {
    set label [format g%02d $group]
    set tie_master [$db findMaster sg13g2_tielo]
    set tie [odb::dbInst_create $block $tie_master spare_${label}_tielo_0]
    set net [odb::dbNet_create $block spare_tie_$label]
    $net setSigType SIGNAL
    [$tie findITerm L_LO] connect $net
    set members [list $tie]
    foreach {master_name count} $spare_mix {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no cell $master_name"
      }
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master spare_${label}_[spare_kind $master_name]_$index]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            $iterm connect $net
          }
        }
        lappend members $inst
      }
    }

    # Lay the group out in two rows centred on its site, for the legalizer to settle
    set half [expr {([llength $members] + 1) / 2}]
    set width 0
    foreach inst [lrange $members 0 [expr {$half - 1}]] {
      incr width [[$inst getMaster] getWidth]
    }
    set x [expr {round($site_x * $dbu) - $width / 2}]
    set y [expr {round($site_y * $dbu / $row_height - 1) * $row_height}]
    set offset 0
    set index 0
    foreach inst $members {
      if {$index == $half} {
        set offset 0
      }
      $inst setLocation [expr {$x + $offset}] [expr {$y + ($index >= $half ? $row_height : 0)}]
      $inst setPlacementStatus PLACED
      incr offset [[$inst getMaster] getWidth]
      if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
      }
      lappend spares [list $inst $label]
      incr index
    }
    incr group
  }
  global_connect

  # Legalize the new cells around the cells in keep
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

  # Write the spares' places
  set file [open $build/spares.txt w]
  puts $file "# spare cells of $level, written by flow/spares.tcl: name cell x y (um) group"
  foreach spare $spares {
    lassign $spare inst label
    lassign [$inst getLocation] x y
    puts $file [format "%s %s %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $label]
  }
  close $file
  puts [format "spares: %d cells in %d groups, %.2f%% of %d logic cells" \
    [llength $spares] $group [expr {100.0 * [llength $spares] / $logic_cells}] $logic_cells]
  return [llength $spares]
}
