# Re-lay the top's TopMetal2 straps at one offset from every partition's origin.
#
# Sourced by the tape-out stage of the top, whose variables it must leave alone (start names
# the start layout there). FLOW_TAPEOUT_STRAPS gives LAYER:WIDTH:STEP:OFFSET in
# um: horizontal straps of WIDTH, VDD and VSS in turn every STEP, the first VDD strap centered
# OFFSET above the partitions' origin. The partitions fill that layer between the same straps,
# so the pattern must fall at the same place over each of them: their origins must lie a whole
# number of VDD-to-VDD pitches apart.
#
# Every TopMetal2 strap, finger and spine of the supply goes, with every TopVia2 below it; the
# TopMetal2 ring stays. The straps come back at the new places with the ends of the old ones:
# from the west ring to the core's east edge, or to the notch's west edge north of it. Each
# supply tap gets its feed again: a spine under its pin, and fingers of the rail in every slot
# within half the feed's height, from the spine onto the partition column. The other rail's
# straps in those slots start a feed gap east of the fingers. A TopVia2 array fills each
# overlap of a TopMetal2 shape with a TopMetal1 strap, ring or partition pin of its rail.

set straps_spec [split $::env(FLOW_TAPEOUT_STRAPS) :]
if {[llength $straps_spec] != 4} {
  error "straps: FLOW_TAPEOUT_STRAPS is not LAYER:WIDTH:STEP:OFFSET"
}
lassign $straps_spec straps_layer_name straps_width straps_step straps_offset
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set metal2 [$tech findLayer $straps_layer_name]
set metal1 [$tech findLayer TopMetal1]
if {$metal2 eq "NULL" || $straps_layer_name ne $top_strap_layer} {
  error "straps: $straps_layer_name is not the top's strap layer $top_strap_layer"
}
set width [expr {round($straps_width * $dbu)}]
set step [expr {round($straps_step * $dbu)}]
set half_width [expr {$width / 2}]
set nets [list [$block findNet VDD] [$block findNet VSS]]

# The partitions' origins, which must be a whole number of VDD-to-VDD pitches apart
set origins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "straps: partition [$inst getName] is not placed R0"
  }
  lappend origins [lindex [$inst getLocation] 1]
}
set origins [lsort -integer $origins]
if {[llength $origins] != 4} {
  error "straps: [llength $origins] partitions found, not 4"
}
set base [expr {[lindex $origins 0] + round($straps_offset * $dbu)}]
foreach origin $origins {
  if {($origin - [lindex $origins 0]) % (2 * $step)} {
    error "straps: a partition at y [expr {$origin / double($dbu)}] is not a whole number of pitches from the first"
  }
}

# The taps: each supply pin on the strap layer marks a feed
set taps {}
foreach net $nets {
  foreach bpin [[$block findBTerm [$net getName]] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $metal2} {
        lappend taps [list [$net getName] [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
}
if {[llength $taps] != 2 * $supply_taps} {
  error "straps: [llength $taps] supply pins on $straps_layer_name, not [expr {2 * $supply_taps}]"
}
set column_west [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $partition_master ? [[$inst getBBox] xMin] : [continue]}
}]]
set feed_east [expr {$column_west + round($feed_reach * $dbu)}]
set feed_gap_dbu [expr {round($feed_gap * $dbu)}]
set half_feed [expr {round($feed_height / 2 * $dbu)}]

# The old straps' ends, and the core's edges along them
set west {}
set east_ends {}
set old_shapes 0
foreach net $nets {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $metal2 || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      # Fingers end at the feed's east edge, straps east of it
      if {[$box xMax] - [$box xMin] > [$box yMax] - [$box yMin] && [$box xMax] > $feed_east + $feed_gap_dbu} {
        lappend west [$box xMin]
        lappend east_ends [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMax]]
      }
    }
  }
}
set strap_west [tcl::mathfunc::min {*}$west]
set core_east [tcl::mathfunc::max {*}[lmap end $east_ends {lindex $end 1}]]
# The die's L gives the notch's corner; the core keeps the rows' margin below the notch and
# the old straps' margin west of it
set points [[$block getDieAreaPolygon] getPoints]
set die_xs [lmap point $points {lindex $point 0}]
set die_ys [lmap point $points {lindex $point 1}]
set die_east [tcl::mathfunc::max {*}$die_xs]
set die_north [tcl::mathfunc::max {*}$die_ys]
set notch {}
foreach point $points {
  lassign $point x y
  if {$x > 0 && $x < $die_east && $y > 0 && $y < $die_north} {
    lappend notch $x $y
  }
}
if {[llength $points] != 6 || [llength $notch] != 2} {
  error "straps: the die is not an L with one inner corner"
}
lassign $notch notch_x notch_y
set core_south [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set core_north [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMax}]]
set notch_south [expr {$notch_y - $core_south}]
set notch_end [expr {$notch_x - ($die_east - $core_east)}]
foreach end $east_ends {
  lassign $end y x
  set expected [expr {$y > $notch_south ? $notch_end : $core_east}]
  if {$x != $expected} {
    error "straps: an old strap at y [expr {$y / double($dbu)}] ends at [expr {$x / double($dbu)}], not [expr {$expected / double($dbu)}]"
  }
}

# Remove the old straps, fingers and spines, and every via up to the strap layer
set removed_vias 0
foreach net $nets {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set top_layer [expr {$via ne "NULL" ? [$via getTopLayer] : [[$box getTechVia] getTopLayer]}]
        if {$top_layer eq $metal2} {
          odb::dbSBox_destroy $box
          incr removed_vias
        }
      } elseif {[$box getTechLayer] eq $metal2 && [$box getWireShapeType] eq "STRIPE"} {
        odb::dbSBox_destroy $box
        incr old_shapes
      }
    }
  }
}
puts "straps: removed $old_shapes $straps_layer_name shapes and $removed_vias vias below them"

# The new slots: every step from the first partition's pattern, within the core
set slots {}
set first [expr {int(ceil(double($core_south + $half_width - $base) / $step))}]
for {set index $first} {$base + $index * $step + $half_width <= $core_north} {incr index} {
  lappend slots [list [expr {$base + $index * $step}] [expr {$index % 2 ? "VSS" : "VDD"}]]
}

# Lay each slot: a strap from the west ring to the east end, cut back at a feed
set shapes {}
proc east_of {y} {
  global notch_south notch_end core_east
  expr {$y > $notch_south ? $notch_end : $core_east}
}
foreach slot $slots {
  lassign $slot y net_name
  set strap_start $strap_west
  foreach tap $taps {
    lassign $tap tap_net pin_west pin_east center
    if {abs($y - $center) + $half_width <= $half_feed} {
      set strap_start [expr {$tap_net eq $net_name ? $feed_east : $feed_east + $feed_gap_dbu}]
      lappend shapes [list $tap_net $pin_east [expr {$y - $half_width}] $feed_east [expr {$y + $half_width}]]
    }
  }
  lappend shapes [list $net_name $strap_start [expr {$y - $half_width}] [east_of $y] [expr {$y + $half_width}]]
}
set feeds 0
foreach tap $taps {
  lassign $tap tap_net pin_west pin_east center pin_low pin_high
  set inside [lmap slot $slots {
    expr {abs([lindex $slot 0] - $center) + $half_width <= $half_feed ? [lindex $slot 0] : [continue]}
  }]
  set low [expr {min([lindex $inside 0] - $half_width, $pin_low)}]
  set high [expr {max([lindex $inside end] + $half_width, $pin_high)}]
  lappend shapes [list $tap_net $pin_west $low $pin_east $high]
  puts [format "straps: %s feed at %.2f um, %d fingers, spine %.2f to %.2f um" $tap_net \
    [expr {$center / double($dbu)}] [llength $inside] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
  incr feeds
}
set wires {}
foreach net $nets {
  dict set wires [$net getName] [odb::dbSWire_create $net ROUTED]
}
foreach shape $shapes {
  lassign $shape net_name x1 y1 x2 y2
  odb::dbSBox_create [dict get $wires $net_name] $metal2 $x1 $y1 $x2 $y2 STRIPE
}
puts "straps: [llength $slots] slots from [expr {[lindex $slots 0 0] / double($dbu)}] to [expr {[lindex $slots end 0] / double($dbu)}] um, [llength $shapes] shapes"

# TopMetal1 of each rail: the top's straps and ring, and the partitions' supply pins
set lower {}
foreach net $nets {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $metal1} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    lassign [$inst getLocation] origin_x origin_y
    foreach mpin [[[$inst getMaster] findMTerm [$net getName]] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $metal1} {
          lappend boxes [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
            [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
        }
      }
    }
  }
  dict set lower [$net getName] [lsort -unique $boxes]
}

# Join every TopMetal2 shape, the ring's too, to its rail's TopMetal1 below
set upper $shapes
foreach net $nets {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $metal2 && [$box getWireShapeType] eq "RING"} {
        lappend upper [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set via_cut [expr {round(0.9 * $dbu)}]
set via_space [expr {round(1.06 * $dbu)}]
set via_enclosure [expr {round(0.63 * $dbu)}]
set via_masters {}
proc strap_via {wire x1 y1 x2 y2} {
  global block tech metal1 metal2 via_cut via_space via_enclosure via_masters
  set columns [expr {($x2 - $x1 - 2 * $via_enclosure + $via_space) / ($via_cut + $via_space)}]
  set rows [expr {($y2 - $y1 - 2 * $via_enclosure + $via_space) / ($via_cut + $via_space)}]
  if {$columns < 1 || $rows < 1} {
    return 0
  }
  set name strap_via_${rows}_$columns
  if {![dict exists $via_masters $name]} {
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      set via [odb::dbVia_create $block $name]
      $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
      set params [$via getViaParams]
      $params setBottomLayer $metal1
      $params setCutLayer [$tech findLayer TopVia2]
      $params setTopLayer $metal2
      $params setXCutSize $via_cut
      $params setYCutSize $via_cut
      $params setXCutSpacing $via_space
      $params setYCutSpacing $via_space
      foreach setter {setXTopEnclosure setYTopEnclosure setXBottomEnclosure setYBottomEnclosure} {
        $params $setter $via_enclosure
      }
      $params setNumCutRows $rows
      $params setNumCutCols $columns
      $via setViaParams $params
    }
    dict set via_masters $name $via
  }
  odb::dbSBox_create $wire [dict get $via_masters $name] [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
  return [expr {$rows * $columns}]
}

# Overlaps that meet another of the same shape keep the larger one alone, so that no two
# arrays share ground; shapes that abut keep both, whose cuts stand twice the enclosure apart
set cuts 0
set arrays 0
foreach shape $upper {
  lassign $shape net_name x1 y1 x2 y2
  set overlaps {}
  foreach box [dict get $lower $net_name] {
    lassign $box bx1 by1 bx2 by2
    set ox1 [expr {max($x1, $bx1)}]
    set oy1 [expr {max($y1, $by1)}]
    set ox2 [expr {min($x2, $bx2)}]
    set oy2 [expr {min($y2, $by2)}]
    if {$ox2 > $ox1 && $oy2 > $oy1} {
      lappend overlaps [list [expr {($ox2 - $ox1) * ($oy2 - $oy1)}] $ox1 $oy1 $ox2 $oy2]
    }
  }
  set kept {}
  foreach overlap [lsort -integer -decreasing -index 0 $overlaps] {
    lassign $overlap area ox1 oy1 ox2 oy2
    set clash 0
    foreach other $kept {
      lassign $other kx1 ky1 kx2 ky2
      if {$ox1 < $kx2 && $kx1 < $ox2 && $oy1 < $ky2 && $ky1 < $oy2} {
        set clash 1
        break
      }
    }
    if {!$clash} {
      lappend kept [list $ox1 $oy1 $ox2 $oy2]
    }
  }
  foreach box $kept {
    set added [strap_via [dict get $wires $net_name] {*}$box]
    if {$added} {
      incr cuts $added
      incr arrays
    }
  }
}
puts "straps: $arrays TopVia2 arrays, $cuts cuts"
