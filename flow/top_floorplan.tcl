# Top-level floorplan

source [file dirname [info script]]/common.tcl

read_physical_views
read_timing_views
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Sum the cells as placed after the scan swap, and the macros by their outlines
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the die.
# The core is as tall as the partition column. Its width is found for the target utilization
# over the L-shaped core, which leaves out the notch and the margin along every edge.
set partition [$db findMaster $partition_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set core_height [expr {4 * $partition_height + 3 * $partition_channel}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]

proc l_shape {width height notch_width notch_height} {
  list 0 0 $width 0 $width [expr {$height - $notch_height}] \
    [expr {$width - $notch_width}] [expr {$height - $notch_height}] \
    [expr {$width - $notch_width}] $height 0 $height
}

proc core_area_for {die_width} {
  global die_height notch_share margin_x margin_y
  set notch_width [expr {$die_width * $notch_share}]
  set notch_height [expr {$die_height * $notch_share}]
  expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y)
        - $notch_width * $notch_height}
}

set wanted [expr {($cell_area + $macro_area) / $target_utilization}]
set low [expr {$partition_width + $strip_width}]
set high [expr {10.0 * $low}]
while {$high - $low > 0.1} {
  set middle [expr {($low + $high) / 2}]
  if {[core_area_for $middle] < $wanted} {
    set low $middle
  } else {
    set high $middle
  }
}
set die_width [expr {ceil($high / $site_width / 3) * 3 * $site_width}]
if {[info exists frozen_die_width]} {
  if {$die_width > $frozen_die_width + 1e-6} {
    error [format "the cells need a die %.2f um wide at %.0f%% utilization, over the frozen %.2f um" \
      $die_width [expr {100 * $target_utilization}] $frozen_die_width]
  }
  puts [format "floorplan: die width %.2f um frozen, %.2f um found for the target utilization" \
    $frozen_die_width $die_width]
  set die_width $frozen_die_width
}

# Snap the notch to the row and site grid
set notch_width [expr {round($die_width * $notch_share / $site_width) * $site_width}]
set notch_height [expr {round($die_height * $notch_share / $row_height) * $row_height}]
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set die [l_shape $die_width $die_height $notch_width $notch_height]
set core [list $margin_x $margin_y \
  [expr {$die_width - $margin_x}] $margin_y \
  [expr {$die_width - $margin_x}] [expr {$notch_y - $margin_y}] \
  [expr {$notch_x - $margin_x}] [expr {$notch_y - $margin_y}] \
  [expr {$notch_x - $margin_x}] [expr {$die_height - $margin_y}] \
  $margin_x [expr {$die_height - $margin_y}]]
set core_area [core_area_for $die_width]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, notch %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height $notch_width $notch_height \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Draw the L-shaped die.
# The die outline is the L polygon itself, so the notch edges are block boundary.
initialize_floorplan -die_area $die -core_area $core -site CoreSite

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_layout_rules

# Place the partitions in a column behind the west strip, u_channel0 at the north end
set column_x [expr {$margin_x + ceil($strip_width / $site_width) * $site_width}]
set y [expr {$margin_y + $core_height}]
foreach name $partitions {
  set y [expr {$y - $partition_height}]
  place_macro -macro_name $name -location [list $column_x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  set y [expr {$y - $partition_channel}]
}
set column_right [expr {$column_x + $partition_width}]

# Place the FIFO slices below the notch, flush with the east edge.
# The upper pair is mirrored to face its pins north toward the merge, the lower pair faces
# south toward the framers, so the two rows stand back to back.
set fifos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $fifo_master} {
    lappend fifos [$inst getName]
  }
}
set fifos [lsort -dictionary $fifos]
if {[llength $fifos] != 4} {
  error "expected four FIFO slices of $fifo_master, found [llength $fifos]"
}
set fifo [$db findMaster $fifo_master]
set fifo_width [microns [$fifo getWidth]]
set fifo_height [microns [$fifo getHeight]]
set east_x [expr {floor(($die_width - $margin_x - $fifo_width) / $site_width) * $site_width}]
set west_x [expr {$east_x - ceil(($fifo_width + $fifo_gap) / $site_width) * $site_width}]
set upper_y [expr {floor(($notch_y - $margin_y - $fifo_below_notch - $fifo_height) / $row_height) * $row_height}]
set lower_y [expr {$upper_y - ceil(($fifo_height + $fifo_gap) / $row_height) * $row_height}]
foreach name $fifos place [list \
  [list $west_x $upper_y MX] [list $east_x $upper_y MX] \
  [list $west_x $lower_y R0] [list $east_x $lower_y R0]] {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep cells out of the partition channels and off the macro edges.
# The channels between partitions stay plain, for routing alone.
proc block_box {x1 y1 x2 y2} {
  global block dbu
  odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
set column_bottom [expr {$margin_y + $core_height - 4 * $partition_height - 3 * $partition_channel}]
block_box [expr {$column_x - $macro_keepout}] $column_bottom \
  [expr {$column_right + $macro_keepout}] [expr {$margin_y + $core_height}]
block_box [expr {$west_x - $macro_keepout}] [expr {$lower_y - $macro_keepout}] \
  [expr {$east_x + $fifo_width + $macro_keepout}] [expr {$upper_y + $fifo_height + $macro_keepout}]
cut_rows -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# Fence each ingress framer into the strip beside its partition.
# Left free, the placer pulls parts of a framer east of the column toward the configuration
# registers, and its paths then run around the partitions twice. About 90 configuration nets
# of each framer cross the column to the east, and only the three channels and the core
# margins let them through, about 140 tracks each. So each framer takes the end of its
# partition's span next to a corridor of its own, and the APB port keeps the channel between
# u_channel0 and u_channel1.
set strip_west $margin_x
set strip_east [expr {$column_x - $macro_keepout}]
set strip_middle [expr {round(($strip_west + $strip_east) / 2 / $site_width) * $site_width}]
set column_top [expr {$margin_y + $core_height}]
foreach {partition pattern} $strip_cells {
  set box [[$block findInst $partition] getBBox]
  set bottom [expr {max($margin_y, double([$box yMin]) / $dbu - $partition_channel / 2)}]
  set top [expr {min($column_top, double([$box yMax]) / $dbu + $partition_channel / 2)}]
  if {[dict get $framer_ends $partition] eq "north"} {
    set low [expr {$top - $framer_span}]
    set high $top
  } else {
    set low $bottom
    set high [expr {$bottom + $framer_span}]
  }
  set low [expr {round($low / $row_height) * $row_height}]
  set high [expr {round($high / $row_height) * $row_height}]
  set region [odb::dbRegion_create $block strip_$partition]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($strip_west * $dbu)}] [expr {round($low * $dbu)}] \
    [expr {round($strip_east * $dbu)}] [expr {round($high * $dbu)}]
  set group [odb::dbGroup_create $region strip_$partition]
  set fenced 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr fenced
    }
  }
  puts [format "strip beside %s: %d cells from %.1f to %.1f um" $partition $fenced $low $high]
}

# Place each channel's ingress configuration registers at the east mouth of its corridor.
# Left with the rest of the configuration in the middle of the band, they would send every
# framer's configuration through the middle channels.
set column_east [expr {double([[[$block findInst [lindex $partitions 0]] getBBox] xMax]) / $dbu}]
set configuration_fields {source_pt 7 source_ssrc 32 ts_step 32 stall_limit 16 ratio 4 dt 4 flow_id 8 clear 1}
foreach {partition pattern} $strip_cells {
  regexp {u_channel(\d+)} $partition -> channel
  set box [[$block findInst $partition] getBBox]
  if {[dict get $framer_ends $partition] eq "north"} {
    set edge [expr {double([$box yMax]) / $dbu}]
    set corridor [expr {$edge + ($edge >= $column_top - 1 ? $die_height - $edge : $partition_channel) / 2}]
  } else {
    set edge [expr {double([$box yMin]) / $dbu}]
    set corridor [expr {$edge - ($edge <= $margin_y + 1 ? $edge : $partition_channel) / 2}]
  }
  set low [expr {max($margin_y, $corridor - $configuration_span / 2)}]
  set high [expr {min($column_top, $corridor + $configuration_span / 2)}]
  set low [expr {round($low / $row_height) * $row_height}]
  set high [expr {round($high / $row_height) * $row_height}]
  set west [expr {ceil(($column_east + $macro_keepout) / $site_width) * $site_width}]
  set east [expr {$west + $configuration_width}]
  set region [odb::dbRegion_create $block configuration_$partition]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($west * $dbu)}] [expr {round($low * $dbu)}] \
    [expr {round($east * $dbu)}] [expr {round($high * $dbu)}]
  set group [odb::dbGroup_create $region configuration_$partition]
  set fenced 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_cfg_sync\.core_([a-z_]+)\\?\[(\d+)\\?\]} [$inst getName] -> field bit]} {
      continue
    }
    if {[dict exists $configuration_fields $field] && $bit / [dict get $configuration_fields $field] == $channel} {
      $group addInst $inst
      incr fenced
    }
  }
  puts [format "configuration of %s: %d registers from %.1f to %.1f um" $partition $fenced $low $high]
}

# Place the pins from the pin file, else by edge
if {[info exists pin_file]} {
  # Read the pin file
  set tech [$db getTech]
  set pins [dict create]
  set file [open $pin_file]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x1 y1 x2 y2] ||
        [$tech findLayer $layer] eq "NULL" ||
        [lsearch -not [lmap value [list $x1 $y1 $x2 $y2] {string is double -strict $value}] 1] >= 0} {
      error "$pin_file:$number: unparsed line: $line"
    }
    if {[dict exists $pins $name]} {
      error "$pin_file:$number: port $name appears twice"
    }
    dict set pins $name [list $layer $x1 $y1 $x2 $y2]
  }
  close $file
  puts [format "floorplan: %d pins in %s" [dict size $pins] $pin_file]

  # Stop on a port that the pin file leaves out
  set missing {}
  foreach bterm [$block getBTerms] {
    if {![dict exists $pins [$bterm getName]]} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "the pin file $pin_file has no line for port [join [lsort -dictionary $missing] {, }]"
  }

  # Place every pin where the file puts it.
  # place_pin takes the centre and the size, so each pin is read back and must match the
  # file's box to the database unit.
  dict for {name shape} $pins {
    lassign $shape layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      puts "floorplan: $name of the pin file is no port of the netlist, skipped"
      continue
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    set placed {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set wanted [list [concat $layer [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]]
    if {$placed ne $wanted} {
      error "pin $name placed as $placed, the pin file gives $wanted"
    }
  }

  # Give the edge pins the status that release 1.1's placer left them.
  # The file holds every pin, whatever its status, and release 1.1's netlist then rebuilds
  # release 1.1's layout byte for byte.
  foreach bterm [$block getBTerms] {
    if {![regexp [join [lmap pattern $notch_pins {string map {* .*} ^$pattern$}] |] [$bterm getName]]} {
      foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus PLACED
      }
    }
  }
} else {
  # Place the egress pins on the notch's inner edges.
  # They are spread evenly along the south edge of the notch first, then its west edge. The
  # router counts the notch as an obstruction and a pin that touches it as a short, so each pin
  # stands one metal spacing inside the notch edge.
  set egress {}
  foreach pattern $notch_pins {
    foreach port [get_ports $pattern] {
      lappend egress [get_full_name $port]
    }
  }
  set egress [lsort -dictionary $egress]
  set notch_pin_inset 0.22
  set half [expr {([llength $egress] + 1) / 2}]
  set south_step [expr {($notch_width - 40.0) / $half}]
  set west_step [expr {($notch_height - 40.0) / ([llength $egress] - $half)}]
  set index 0
  foreach name $egress {
    if {$index < $half} {
      set x [expr {$notch_x + 20.0 + ($index + 0.5) * $south_step}]
      set x [expr {round($x / 0.48) * 0.48}]
      place_pin -pin_name $name -layer $pin_layer_vertical -pin_size {0.2 0.72} \
        -location [list $x [expr {$notch_y - 0.36 - $notch_pin_inset}]]
    } else {
      set y [expr {$notch_y + 20.0 + ($index - $half + 0.5) * $west_step}]
      set y [expr {round($y / 0.42) * 0.42}]
      place_pin -pin_name $name -layer $pin_layer_horizontal -pin_size {0.72 0.2} \
        -location [list [expr {$notch_x - 0.36 - $notch_pin_inset}] $y]
    }
    incr index
  }

  # Place the other pins on the south and west edges.
  # Channels 2 and 3 enter beside their partitions, channels 0 and 1 on the south edge near the
  # southwest corner, APB and JTAG beside the channel between u_channel0 and u_channel1.
  proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
      }
    }
    return $names
  }
  proc partition_span {name} {
    global block dbu
    set box [[$block findInst $name] getBBox]
    list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
  }
  lassign [partition_span u_channel2] low high
  set_io_pin_constraint -pin_names [ports_of {ing2_*}] -region left:$low-$high
  lassign [partition_span u_channel3] low high
  set_io_pin_constraint -pin_names [ports_of {ing3_*}] -region left:$low-$high
  lassign [partition_span u_channel0] channel_low
  set_io_pin_constraint -pin_names [ports_of {apb_* pclk presetn tck trst_n tms tdi tdo}] \
    -region left:[expr {$channel_low - 250}]-[expr {$channel_low + 250}]
  set_io_pin_constraint -pin_names [ports_of {ing1_*}] -region bottom:$strip_west-$strip_middle
  set_io_pin_constraint -pin_names [ports_of {ing0_*}] -region bottom:$strip_middle-$strip_east

  # Bring the core clock, its reset and the scan ports in just east of the column.
  # The partitions take them on their east edges and most of the top's registers lie east of
  # the column. Under the column the margin is a corridor for the nets that cross it.
  set clock_entry [expr {$column_right + $macro_keepout}]
  set_io_pin_constraint -pin_names [ports_of {core_clk}] -region bottom:$clock_entry-[expr {$clock_entry + 100}]
  set_io_pin_constraint -pin_names [ports_of {core_rst_n scan_* test_mode}] \
    -region bottom:[expr {$clock_entry + 100}]-[expr {$clock_entry + 600}]
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20
}

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Start the TopMetal1 straps at the west edge of the band's rows.
# The nets that cross the column are driven from strong buffers packed along that edge, and
# a rail end fed from one side there would carry their current over a whole strap pitch.
set band_west [expr {[microns [[[$block findInst [lindex $partitions 0]] getBBox] xMax]] + $macro_keepout}]
set strap_offset [expr {fmod($band_west + $strap_width / 2 + $rail_end - $margin_x, $strap_pitch)}]

# Build the grid.
# Rails on Metal1 meet TopMetal1 straps, set in VDD and VSS pairs, which TopMetal2 straps
# cross. The partitions join TopMetal2 at their own TopMetal1 straps, the FIFO slices through
# Metal5 straps over their Metal4 supply pins. A ring in the core margin, TopMetal2 on the
# south side and TopMetal1 on the west side, joins the straps and the tap feeds.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers [list $top_strap_layer $strap_layer] \
  -widths [list $ring_width $ring_width] -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -spacing $strap_spacing -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $top_strap_layer]

define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers [list $strap_layer $top_strap_layer]

define_pdn_grid -name fifos -macro -cells $fifo_master -voltage_domains CORE
add_pdn_stripe -grid fifos -layer $fifo_strap_layer -width $fifo_strap_width \
  -pitch $fifo_strap_pitch -offset [expr {$fifo_strap_pitch / 4}]
add_pdn_connect -grid fifos -layers [list Metal4 $fifo_strap_layer]
add_pdn_connect -grid fifos -layers [list $fifo_strap_layer $strap_layer]
pdngen

# Trim the grid to the south and west sides of the ring.
# pdngen rings the bounding box of the L and runs every strap out to that ring, so along the
# notch it draws straps, and the vias and patches that join them, into the margin up to 3 um
# from the notch edges. Only the south and west sides of the ring stay, and every other shape
# ends at the edge of the core in the north, the east and along the notch, a whole core margin
# inside the die.
set tech [$db getTech]
set core_west [expr {round($margin_x * $dbu)}]
set core_south [expr {round($margin_y * $dbu)}]
set core_east [expr {round(($die_width - $margin_x) * $dbu)}]
set core_north [expr {round(($die_height - $margin_y) * $dbu)}]
set notch_west [expr {round(($notch_x - $margin_x) * $dbu)}]
set notch_south [expr {round(($notch_y - $margin_y) * $dbu)}]

proc east_end {y} {
  global core_east notch_west notch_south
  expr {$y > $notch_south ? $notch_west : $core_east}
}
proc north_end {x} {
  global core_north notch_west notch_south
  expr {$x > $notch_west ? $notch_south : $core_north}
}

# Judge short patches under via stacks by their center, and cut straps and rails to length
set patch_length [expr {round(20 * $dbu)}]
set trimmed 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x > [east_end $y] || $y > [north_end $x]} {
          odb::dbSBox_destroy $box
          incr trimmed
        }
        continue
      }
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      set type [$box getWireShapeType]
      if {$type eq "RING"} {
        set south_side [expr {$layer eq [$tech findLayer $top_strap_layer] && $y2 <= $core_south}]
        set west_side [expr {$layer eq [$tech findLayer $strap_layer] && $x2 <= $core_west}]
        if {!$south_side && !$west_side} {
          odb::dbSBox_destroy $box
          incr trimmed
        }
        continue
      }
      set x [expr {($x1 + $x2) / 2}]
      set y [expr {($y1 + $y2) / 2}]
      if {max($x2 - $x1, $y2 - $y1) < $patch_length} {
        if {$x > [east_end $y] || $y > [north_end $x]} {
          odb::dbSBox_destroy $box
          incr trimmed
        }
        continue
      }
      if {$x2 - $x1 > $y2 - $y1} {
        set end [expr {min($x2, [east_end $y])}]
        set new [list $x1 $y1 $end $y2]
      } else {
        set end [expr {min($y2, [north_end $x])}]
        set new [list $x1 $y1 $x2 $end]
      }
      if {$new eq [list $x1 $y1 $x2 $y2]} {
        continue
      }
      odb::dbSBox_destroy $box
      lassign $new x1 y1 x2 y2
      if {$x2 > $x1 && $y2 > $y1} {
        odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 $type
      }
      incr trimmed
    }
  }
}
puts "grid: $trimmed ring and strap shapes trimmed"

# Lay a feed at each supply tap.
# Taps alternate between the rails along the west edge, next to the partition column that
# draws most of the current. Around each tap the TopMetal2 belongs to that rail alone: a spine
# over the ring carries the tap pin, and fingers in every strap slot run from it over the strip
# and onto the column, where they meet the rail's TopMetal1 straps of the partitions. The other
# rail's straps start east of the feed.
set metal1 [$tech findLayer $strap_layer]
set metal2 [$tech findLayer $top_strap_layer]
set column [[$block findInst [lindex $partitions 0]] getBBox]
set feed_east [expr {[$column xMin] + round($feed_reach * $dbu)}]
set gap [expr {round($feed_gap * $dbu)}]
set finger [expr {round($feed_finger * $dbu)}]
set spine [expr {round($feed_spine * $dbu)}]

proc net_boxes {net_name layer {types {}}} {
  global block
  set boxes {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer &&
          (![llength $types] || [$box getWireShapeType] in $types)} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# Find the strap slots and the outer edge of the west ring
set slots {}
foreach net_name {VDD VSS} {
  foreach box [net_boxes $net_name $metal2 STRIPE] {
    if {[$box xMin] < $core_west} {
      lappend slots [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
set slots [lsort -integer -unique $slots]
set feed_west [tcl::mathfunc::min {*}[lmap box [concat [net_boxes VDD $metal1 RING] [net_boxes VSS $metal1 RING]] {$box xMin}]]

# Make a TopVia2 array that fills the overlap of two supply shapes
set via_cut [expr {round(0.9 * $dbu)}]
set via_space [expr {round(1.06 * $dbu)}]
set via_enclosure [expr {round(0.63 * $dbu)}]
set via_masters {}
proc top_via {wire x1 y1 x2 y2} {
  global block tech via_cut via_space via_enclosure via_masters
  set columns [expr {($x2 - $x1 - 2 * $via_enclosure + $via_space) / ($via_cut + $via_space)}]
  set rows [expr {($y2 - $y1 - 2 * $via_enclosure + $via_space) / ($via_cut + $via_space)}]
  if {$columns < 1 || $rows < 1} {
    return 0
  }
  set name feed_via_${rows}_$columns
  if {![dict exists $via_masters $name] && [$block findVia $name] ne "NULL"} {
    dict set via_masters $name [$block findVia $name]
  }
  if {![dict exists $via_masters $name]} {
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
    set params [$via getViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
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
    dict set via_masters $name $via
  }
  odb::dbSBox_create $wire [dict get $via_masters $name] [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
  return [expr {$rows * $columns}]
}

# Place the taps: rail by rail in turn, evenly over the height of the core
set core_span [expr {$core_north - $core_south}]
set feeds {}
for {set index 0} {$index < 2 * $supply_taps} {incr index} {
  lappend feeds [lindex {VDD VSS} [expr {$index % 2}]] \
    [expr {round($core_south + ($index + 0.5) * $core_span / (2.0 * $supply_taps))}]
}

set half_height [expr {round($feed_height / 2 * $dbu)}]
set half_tap [expr {round($tap_length / 2 * $dbu)}]
foreach {net_name center} $feeds {
  set net [$block findNet $net_name]
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set feed_slots [lmap slot $slots {
    expr {abs($slot - $center) + $finger / 2 <= $half_height ? $slot : [continue]}
  }]
  set low [expr {[lindex $feed_slots 0] - $finger / 2}]
  set high [expr {[lindex $feed_slots end] + $finger / 2}]

  # Cut both rails' straps back from the feed, with their vias
  foreach strap_net [list $net_name $other] {
    set cut [expr {$strap_net eq $net_name ? $feed_east : $feed_east + $gap}]
    foreach box [net_boxes $strap_net $metal2 STRIPE] {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y < $low || $y > $high || [$box xMin] >= $cut} {
        continue
      }
      set wire [$box getSWire]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      foreach via [$wire getWires] {
        if {[$via isVia] && [$via yMin] < $y2 && [$via yMax] > $y1 && [$via xMin] < $cut &&
            [$via getBlockVia] ne "NULL" && [[$via getBlockVia] getTopLayer] eq $metal2} {
          odb::dbSBox_destroy $via
        }
      }
      odb::dbSBox_destroy $box
      if {$x2 > $cut} {
        odb::dbSBox_create $wire $metal2 $cut $y1 $x2 $y2 STRIPE
      }
    }
  }

  # Draw the spine and the fingers
  set wire [odb::dbSWire_create $net ROUTED]
  set shapes [list [list $feed_west $low [expr {$feed_west + $spine}] $high]]
  foreach slot $feed_slots {
    lappend shapes [list [expr {$feed_west + $spine}] [expr {$slot - $finger / 2}] $feed_east [expr {$slot + $finger / 2}]]
  }
  foreach shape $shapes {
    odb::dbSBox_create $wire $metal2 {*}$shape STRIPE
  }

  # Join them to the rail's ring, its straps and the partitions' straps below
  set lower {}
  foreach box [net_boxes $net_name $metal1] {
    lappend lower [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      error "partition [$inst getName] is not placed R0"
    }
    lassign [$inst getLocation] origin_x origin_y
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $metal1} {
          lappend lower [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
            [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
        }
      }
    }
  }
  set lower [lsort -unique $lower]
  set lower [lmap box $lower {
    lassign $box bx1 by1 bx2 by2
    set inside 0
    foreach other $lower {
      lassign $other cx1 cy1 cx2 cy2
      if {$other ne $box && $cx1 <= $bx1 && $cy1 <= $by1 && $cx2 >= $bx2 && $cy2 >= $by2} {
        set inside 1
      }
    }
    expr {$inside ? [continue] : $box}
  }]
  set cuts 0
  foreach shape $shapes {
    lassign $shape x1 y1 x2 y2
    foreach box $lower {
      lassign $box bx1 by1 bx2 by2
      set ox1 [expr {max($x1, $bx1)}]
      set oy1 [expr {max($y1, $by1)}]
      set ox2 [expr {min($x2, $bx2)}]
      set oy2 [expr {min($y2, $by2)}]
      if {$ox2 > $ox1 && $oy2 > $oy1} {
        incr cuts [top_via $wire $ox1 $oy1 $ox2 $oy2]
      }
    }
  }

  # Make the tap pin on the spine
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $metal2 $feed_west [expr {$center - $half_tap}] [expr {$feed_west + $spine}] [expr {$center + $half_tap}]
  $pin setPlacementStatus FIRM
  puts [format "supply tap: %s at %.1f um, feed %.1f to %.1f um, %d fingers, %d cuts" $net_name \
    [expr {$center / double($dbu)}] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] [llength $feed_slots] $cuts]
}

# Copy a TopMetal1 strap with its via stacks and patches, shifted along x, over the whole
# height or between two heights
proc copy_strap {net_name x_min shift {y_low ""} {y_high ""}} {
  global block metal1 dbu
  set shapes {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box xMin] < $x_min || [$box getWireShapeType] eq "RING"} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lappend shapes [list $box $via]
      } else {
        lappend shapes [list $box [$box getTechLayer]]
      }
    }
  }
  set strap ""
  foreach shape $shapes {
    lassign $shape box layer
    if {![$box isVia] && $layer eq $metal1 && [$box xMin] == $x_min && [$box getWireShapeType] eq "STRIPE"} {
      set strap $box
    }
  }
  if {$strap eq ""} {
    error "no $net_name strap at [expr {$x_min / double($dbu)}] um"
  }
  set x_max [$strap xMax]
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  set copies 0
  if {$y_low eq ""} {
    set y_low [$strap yMin]
    set y_high [$strap yMax]
  }
  foreach shape $shapes {
    lassign $shape box layer
    if {[$box xMax] > $x_max} {
      continue
    }
    if {[$box isVia]} {
      lassign [$box getViaXY] x y
      if {$y < $y_low || $y > $y_high} {
        continue
      }
      odb::dbSBox_create $wire $layer [expr {$x + $shift}] $y [$box getWireShapeType]
    } else {
      set bottom [expr {max([$box yMin], $y_low)}]
      set top [expr {min([$box yMax], $y_high)}]
      if {$top <= $bottom} {
        continue
      }
      odb::dbSBox_create $wire $layer [expr {[$box xMin] + $shift}] $bottom [expr {[$box xMax] + $shift}] $top \
        [$box getWireShapeType]
    }
    incr copies
  }
  return $copies
}

proc straps_of {net_name} {
  global metal1
  lsort -integer -unique [lmap box [net_boxes $net_name $metal1 STRIPE] {$box xMin}]
}

# Feed the east ends of the strip's VDD rails.
# The strip is not a whole number of strap pitches wide, and its last VDD strap stood 20 um
# short of the rail ends, where the strip's clock buffers gather at the mouth of the middle
# channel. On the flat IR map the rail ends there dropped 1.8 mV more than the strip around
# them. A copy of that strap, set a strap spacing west of the last VSS strap, feeds them.
set rail_end [expr {round($strip_east * $dbu)}]
set last_power [lindex [lmap x [straps_of VDD] {expr {$x < $rail_end ? $x : [continue]}}] end]
set last_ground [lindex [lmap x [straps_of VSS] {expr {$x < $rail_end ? $x : [continue]}}] end]
set strap_span [expr {round($strap_width * $dbu)}]
set spacing [expr {round($strap_spacing * $dbu)}]
if {$last_ground > $last_power} {
  set shift [expr {$last_ground - $spacing - $strap_span - $last_power}]
  puts [format "grid: strip end fed by a VDD strap at %.2f um, %d shapes" [expr {($last_power + $shift) / double($dbu)}] \
    [copy_strap VDD $last_power $shift]]
}

# Halve the VSS strap pitch of the strip around its clock feed.
# The strip clock's root and first levels sit in the strip at the west mouth of the middle
# channel. With the sustained virus power, its sixteen-fold inverters that the legalizer kept
# off a strap pair stood 0.8 to 1 mV over their surroundings on VSS, midway between VSS straps
# 25.2 um apart. A VSS strap in the middle of each gap, within 200 um of the channel, halves
# those rails. VDD is fed there from both the pairs and the strap at the rail ends.
set channel_low [[[$block findInst [lindex $partitions 2]] getBBox] yMax]
set channel_high [[[$block findInst [lindex $partitions 1]] getBBox] yMin]
set feed_reach [expr {round(200.0 * $dbu)}]
set feed_low [expr {($channel_low + $channel_high) / 2 - $feed_reach}]
set feed_high [expr {($channel_low + $channel_high) / 2 + $feed_reach}]
set shift [expr {round($strap_pitch / 2 * $dbu)}]
set power_straps [straps_of VDD]
set copies 0
set added 0
foreach x [straps_of VSS] {
  set west [expr {$x + $shift}]
  set east [expr {$west + $strap_span}]
  if {$east > $rail_end} {
    continue
  }
  set clear 1
  foreach power $power_straps {
    if {$power < $east + $spacing && $power + $strap_span > $west - $spacing} {
      set clear 0
    }
  }
  if {$clear} {
    incr copies [copy_strap VSS $x $shift $feed_low $feed_high]
    incr added
  }
}
puts [format "grid: %d VSS straps in the strip from %.1f to %.1f um, %d shapes" $added \
  [expr {$feed_low / double($dbu)}] [expr {$feed_high / double($dbu)}] $copies]

# Halve the strap pitch along the column's east side.
# The drivers of the nets that cross the column and the strip's clock feed are packed into the
# first strap pitch of the band, and on the flat IR map its Metal1 rails dropped up to 2 mV
# more than the band around them. A second pair in the middle of that pitch halves their
# length. Further east the pitch stays, since the via stacks of each strap take six tracks of
# Metal2 and of Metal4 from the routes that turn out of the channels.
set band_edge [expr {round($band_west * $dbu)}]
set first_ground [lindex [lmap x [straps_of VSS] {expr {$x >= $band_edge ? $x : [continue]}}] 0]
set first_power [lindex [lmap x [straps_of VDD] {expr {$x >= $band_edge ? $x : [continue]}}] 0]
set shift [expr {round($strap_pitch / 2 * $dbu)}]
set copies [expr {[copy_strap VSS $first_ground $shift] + [copy_strap VDD $first_power $shift]}]
puts [format "grid: extra strap pair at %.2f and %.2f um on the column's east side, %d shapes" \
  [expr {($first_ground + $shift) / double($dbu)}] [expr {($first_power + $shift) / double($dbu)}] $copies]

save_stage 1_floorplan
