# Flat static IR drop across the partitions and the top

# Drop limit and its shares at the virus power, in % of the supply. Static drop is linear in
# current, so the 2% allowed at 1.25 times the virus power is 1.6% at that power.
set total_limit 1.6
set top_share 1.1
set partition_share 0.5

proc fail {message} {
  puts "flat ir: FAIL, $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  fail "$name is not set"
}

proc readable {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  return $file
}

# Read a level's power table, by instance and by cell
proc read_power {path} {
  set file [open $path]
  gets $file header
  set header [split $header "\t"]
  set name_column [lsearch $header instance]
  set cell_column [lsearch $header cell]
  set total_column [lsearch $header total_w]
  if {$name_column < 0 || $cell_column < 0 || $total_column < 0} {
    fail "$path has no instance, cell and total_w columns"
  }
  set powers [dict create]
  set cells [dict create]
  set sum 0.0
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    set watts [lindex $fields $total_column]
    if {![string is double -strict $watts]} {
      fail "unparsed line in $path: $line"
    }
    set watts [expr {max(0.0, $watts)}]
    set cell [lindex $fields $cell_column]
    dict set powers [lindex $fields $name_column] [list $cell $watts]
    dict lappend cells $cell $watts
    set sum [expr {$sum + $watts}]
  }
  close $file
  return [list $powers $cells $sum]
}

# Give each level its power, scaled to the virus figure times the margin. A cell that the table
# does not name (renamed by a later repair) takes the mean of its kind, and the level is scaled
# back to the table's total.
proc level_powers {level path names} {
  global partition_master
  lassign [read_power $path] powers cells sum
  set excluded 0.0
  dict for {name entry} $powers {
    if {[lindex $entry 0] eq $partition_master} {
      set excluded [expr {$excluded + [lindex $entry 1]}]
    }
  }
  set sum [expr {$sum - $excluded}]
  if {$sum <= 0} {
    fail "$path gives $level no power"
  }
  set assigned [dict create]
  set matched 0.0
  set guessed 0.0
  set guessed_count 0
  set resized 0
  foreach {name cell} $names {
    set key [string map {\\ {}} $name]
    if {[dict exists $powers $key]} {
      set watts [lindex [dict get $powers $key] 1]
      set matched [expr {$matched + $watts}]
      if {[lindex [dict get $powers $key] 0] ne $cell} {
        incr resized
      }
    } elseif {[dict exists $cells $cell]} {
      set values [dict get $cells $cell]
      set watts [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set guessed [expr {$guessed + $watts}]
      incr guessed_count
    } else {
      continue
    }
    dict set assigned $name $watts
  }
  if {$matched < 0.8 * $sum} {
    fail [format "%s: only %.1f%% of the power in %s matches the layout's cells" $level [expr {100 * $matched / $sum}] $path]
  }
  set factor [expr {$sum / ($matched + $guessed)}]
  puts [format "flat ir: %s power %.2f mW from %s, %.1f%% matched by name (%d of them resized since),\
 %d cells at their kind's mean (%.2f mW), scaled by %.3f" $level [expr {1e3 * $sum}] $path \
    [expr {100 * $matched / $sum}] $resized $guessed_count [expr {1e3 * $guessed}] $factor]
  return [list $assigned $factor $sum [expr {100 * $matched / $sum}]]
}

# Write the partition's cells and grid to a file, in a process of its own, since one process
# holds one database
if {[info exists ::env(FLAT_IR_DUMP)]} {
  read_db [readable [setting FLAT_IR_PARTITION_DB]]
  set block [ord::get_db_block]
  set file [open $::env(FLAT_IR_DUMP) w]
  set die [$block getDieArea]
  puts $file [list block [$block getName] [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

  foreach via [$block getVias] {
    if {![$via hasParams]} {
      fail "via [$via getName] of [$block getName] has no parameters"
    }
    set params [$via getViaParams]
    set values {}
    foreach name {XCutSize YCutSize XCutSpacing YCutSpacing XTopEnclosure YTopEnclosure
        XBottomEnclosure YBottomEnclosure NumCutRows NumCutCols XOrigin YOrigin
        XTopOffset YTopOffset XBottomOffset YBottomOffset} {
      lappend values $name [$params get$name]
    }
    set rule [$via getViaGenerateRule]
    puts $file [list via [$via getName] [expr {$rule eq "NULL" ? "" : [$rule getName]}] \
      [[$params getBottomLayer] getName] [[$params getCutLayer] getName] [[$params getTopLayer] getName] $values]
  }

  set spacers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      incr spacers
      continue
    }
    set supplies {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lappend supplies [[$iterm getMTerm] getName] [[$iterm getNet] getName]
      }
    }
    puts $file [list inst [$inst getName] [$master getName] [$inst getOrient] {*}[$inst getLocation] $supplies]
  }

  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set net_name [$net getName]
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          set kind block
          if {$via eq "NULL"} {
            set via [$box getTechVia]
            set kind tech
          }
          puts $file [list via_box $net_name $kind [$via getName] {*}[$box getViaXY] [$box getWireShapeType]]
        } else {
          set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          lappend boxes [list [[$box getTechLayer] getName] {*}$rect]
          puts $file [list wire $net_name [[$box getTechLayer] getName] {*}$rect [$box getWireShapeType]]
        }
      }
    }

    # Keep a pin shape that no wire covers, as a wire
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [[$box getTechLayer] getName]
          set covered 0
          foreach wire $boxes {
            lassign $wire wire_layer x1 y1 x2 y2
            if {$wire_layer eq $layer && $x1 <= [$box xMin] && $y1 <= [$box yMin] &&
                $x2 >= [$box xMax] && $y2 >= [$box yMax]} {
              set covered 1
              break
            }
          }
          set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          puts $file [list pin $net_name $layer {*}$rect $covered]
        }
      }
    }
  }
  close $file
  puts "flat ir: dump of [$block getName], $spacers fill cells left out"

  # Solve the partition alone, fed at its pins, for comparison with its share in the flat run
  set partition_master [$block getName]
  set scale [setting FLAT_IR_SCALE 1.25]
  set supply [setting FLAT_IR_SUPPLY 1.2]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend names [$inst getName] [[$inst getMaster] getName]
    }
  }
  lassign [level_powers partition [readable [setting FLAT_IR_PARTITION_POWER]] $names] assigned factor
  dict for {name watts} $assigned {
    set_pdnsim_inst_power -inst $name -power [expr {$watts * $factor * $scale}]
  }
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0
  set file [open $::env(FLAT_IR_DUMP) a]
  foreach net_name {VDD VSS} {
    if {[catch {with_output_to_variable report {analyze_power_grid -net $net_name -source_type FULL}} message] ||
        ![regexp {Worstcase IR drop\s*:\s*(\S+)} $report -> drop] || ![string is double -strict $drop]} {
      fail "cannot solve the partition's $net_name alone"
    }
    puts $file [list alone $net_name $drop]
    puts [format "flat ir: partition alone, fed at its pins: %s %.2f mV" $net_name [expr {1e3 * $drop}]]
  }
  close $file
  exit 0
}

# Inputs
set out [setting FLOW_BUILD]
set top_db [readable [setting FLAT_IR_TOP_DB]]
set partition_db [readable [setting FLAT_IR_PARTITION_DB]]
set top_power [readable [setting FLAT_IR_TOP_POWER]]
set partition_power [readable [setting FLAT_IR_PARTITION_POWER]]
set scale [setting FLAT_IR_SCALE 1.25]
set supply [setting FLAT_IR_SUPPLY 1.2]
set taps [setting FLAT_IR_TAPS 5]
set tap_layer [setting FLAT_IR_TAP_LAYER TopMetal2]
set pin_layer [setting FLAT_IR_PIN_LAYER TopMetal1]
set total_limit [setting FLAT_IR_LIMIT $total_limit]
set top_share [setting FLAT_IR_TOP_SHARE $top_share]
set partition_share [setting FLAT_IR_PARTITION_SHARE $partition_share]
set probe_step [setting FLAT_IR_PROBE_STEP 10]
set tile [setting FLAT_IR_TILE 20]
set_thread_count [setting FLOW_THREADS 4]
file mkdir $out
set started [clock seconds]

# Scale the limits to the analysed power
set limits [dict create \
  total [expr {$total_limit * $scale}] \
  top [expr {$top_share * $scale}] \
  partition [expr {$partition_share * $scale}]]
puts [format "flat ir: limits at %.2f times the virus power: total %.3f%%, top %.3f%%, partition %.3f%%" \
  $scale [dict get $limits total] [dict get $limits top] [dict get $limits partition]]

# Dump the partition
set dump $out/partition.dump
file delete $dump
puts "flat ir: reading the partition $partition_db"
set ::env(FLAT_IR_DUMP) $dump
if {[catch {exec [info nameofexecutable] -threads 1 -no_splash -exit [file normalize [info script]] \
    > $out/partition_dump.log 2>@1} message] || ![file exists $dump]} {
  fail "cannot dump the partition, see $out/partition_dump.log"
}
unset ::env(FLAT_IR_DUMP)
set file [open $out/partition_dump.log]
puts [join [lsearch -all -inline [split [read $file] "\n"] "flat ir:*"] "\n"]
close $file

# Open the top
read_db $top_db
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
puts "flat ir: top [$block getName] from $top_db"

# Read the partition's contents
set partition_vias {}
set partition_cells {}
set partition_wires {}
set partition_via_boxes {}
set partition_pins {}
set partition_alone {}
set file [open $dump]
while {[gets $file line] >= 0} {
  switch -- [lindex $line 0] {
    block { lassign $line - partition_master partition_x1 partition_y1 partition_x2 partition_y2 }
    via { lappend partition_vias [lrange $line 1 end] }
    inst { lappend partition_cells [lrange $line 1 end] }
    wire { lappend partition_wires [lrange $line 1 end] }
    via_box { lappend partition_via_boxes [lrange $line 1 end] }
    pin { lappend partition_pins [lrange $line 1 end] }
    alone { dict set partition_alone [lindex $line 1] [lindex $line 2] }
    default { fail "unknown line in $dump: [string range $line 0 60]" }
  }
}
close $file
if {![info exists partition_master] || ![llength $partition_cells] || ![llength $partition_wires] ||
    [dict size $partition_alone] != 2} {
  fail "the partition dump $dump is empty"
}
puts "flat ir: partition $partition_master, [llength $partition_cells] cells, [llength $partition_wires] wires,\
 [llength $partition_via_boxes] vias"

# Find the taps: every supply pin of the top must be a tap on the tap layer
set tap_boxes {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name in the top"
  }
  set count 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne $tap_layer} {
          fail "$net_name has a pin on $layer, not only taps on $tap_layer"
        }
        lappend tap_boxes [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr count
      }
    }
  }
  if {$count != $taps} {
    fail "$net_name has $count taps on $tap_layer, expected $taps"
  }
  puts "flat ir: $net_name fed at $count taps on $tap_layer"
}

# Find the partition instances
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
if {![llength $partitions]} {
  fail "no instance of $partition_master in the top"
}
set master [$db findMaster $partition_master]
if {[$master getWidth] != $partition_x2 - $partition_x1 || [$master getHeight] != $partition_y2 - $partition_y1} {
  fail "the view of $partition_master does not match its die"
}

# Read the views of memories that only the partition holds
foreach cell $partition_cells {
  set name [lindex $cell 1]
  if {[$db findMaster $name] ne "NULL"} {
    continue
  }
  set view ""
  foreach folder [list $platform/lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef] {
    if {$view eq "" && [file readable $folder/$name.lef]} {
      set view $folder/$name.lef
    }
  }
  if {$view eq ""} {
    fail "no view of $name"
  }
  read_lef -library $view
}

# Make the probe, a pin on the partition's supply pin layer that draws nothing. Each probe reads
# the voltage of the strap it sits on, which is the drop that the top delivers there.
set probe_lef $out/probe.lef
set file [open $probe_lef w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach {name use} {flat_ir_probe_power POWER flat_ir_probe_ground GROUND} {
  puts $file "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 1 BY 1 ;\n  PIN P\n    DIRECTION INOUT ;\n    USE $use ;"
  puts $file "    PORT\n      LAYER $pin_layer ;\n        RECT 0 0 1 1 ;\n    END\n  END P\nEND $name"
}
puts $file "END LIBRARY"
close $file
read_lef -library $probe_lef
set probe_masters [dict create POWER [$db findMaster flat_ir_probe_power] GROUND [$db findMaster flat_ir_probe_ground]]

# Make the partition's generated vias in the top, reusing a top via of the same name and shape
set via_names {}
foreach via $partition_vias {
  lassign $via name rule bottom cut top values
  set existing [$block findVia $name]
  if {$existing ne "NULL" && [$existing hasParams]} {
    set params [$existing getViaParams]
    set same [expr {[[$params getBottomLayer] getName] eq $bottom && [[$params getTopLayer] getName] eq $top}]
    dict for {key value} $values {
      if {[$params get$key] != $value} {
        set same 0
      }
    }
    if {$same} {
      dict set via_names $name $existing
      continue
    }
  }
  set new_name ${partition_master}_$name
  set new [odb::dbVia_create $block $new_name]
  if {$rule ne ""} {
    $new setViaGenerateRule [$tech findViaGenerateRule $rule]
  }
  set params [$new getViaParams]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setCutLayer [$tech findLayer $cut]
  $params setTopLayer [$tech findLayer $top]
  dict for {key value} $values {
    $params set$key $value
  }
  $new setViaParams $params
  dict set via_names $name $new
}

# Mirror flags of the orientations that keep the axes. A rotated partition would need its vias
# turned as well.
set flips {R0 {0 0} MY {1 0} MX {0 1} R180 {1 1}}
proc flip_of {orient} {
  global flips
  if {![dict exists $flips $orient]} {
    fail "orientation $orient is not supported"
  }
  return [dict get $flips $orient]
}
proc orient_of {fx fy} {
  global flips
  dict for {orient flip} $flips {
    if {$flip eq [list $fx $fy]} {
      return $orient
    }
  }
}

# Replace each partition instance by the partition's cells and grid
set instances {}
set partition_boxes {}
set probe_count 0
set cell_count 0
foreach inst $partitions {
  set prefix [$inst getName]
  lassign [flip_of [$inst getOrient]] fx fy
  lassign [$inst getOrigin] ox oy
  if {($fx || $fy) && [llength $partition_vias]} {
    foreach via $partition_vias {
      dict for {key value} [lindex $via 5] {
        if {[string match *Offset $key] && $value != 0} {
          fail "$prefix is mirrored and via [lindex $via 0] is not symmetric"
        }
      }
    }
  }
  set box [$inst getBBox]
  lappend partition_boxes [list $prefix [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts "flat ir: $prefix at ([expr {$ox / double($dbu)}], [expr {$oy / double($dbu)}]) [$inst getOrient]"
  odb::dbInst_destroy $inst

  # Place the cells
  foreach cell $partition_cells {
    lassign $cell name master_name orient x y supplies
    set cell_master [$db findMaster $master_name]
    if {$cell_master eq "NULL"} {
      fail "no view of $master_name"
    }
    set x2 [expr {$x + [$cell_master getWidth]}]
    set y2 [expr {$y + [$cell_master getHeight]}]
    set nx [expr {$fx ? $ox - $x2 : $ox + $x}]
    set ny [expr {$fy ? $oy - $y2 : $oy + $y}]
    lassign [flip_of $orient] cx cy
    set copy [odb::dbInst_create $block $cell_master $prefix/$name]
    $copy setOrient [orient_of [expr {$cx ^ $fx}] [expr {$cy ^ $fy}]]
    $copy setLocation $nx $ny
    $copy setPlacementStatus FIRM
    incr cell_count
  }

  # Copy the supply wires, vias and uncovered pins
  set wires {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    dict set wires $net_name [odb::dbSWire_create $net ROUTED]
  }
  foreach wire $partition_wires {
    lassign $wire net_name layer x1 y1 x2 y2 shape
    if {![dict exists $wires $net_name]} {
      fail "the partition's supply net $net_name is not in the top"
    }
    set xs [lsort -integer [list [expr {$fx ? $ox - $x1 : $ox + $x1}] [expr {$fx ? $ox - $x2 : $ox + $x2}]]]
    set ys [lsort -integer [list [expr {$fy ? $oy - $y1 : $oy + $y1}] [expr {$fy ? $oy - $y2 : $oy + $y2}]]]
    odb::dbSBox_create [dict get $wires $net_name] [$tech findLayer $layer] \
      [lindex $xs 0] [lindex $ys 0] [lindex $xs 1] [lindex $ys 1] $shape
  }
  foreach pin $partition_pins {
    lassign $pin net_name layer x1 y1 x2 y2 covered
    if {$covered} {
      continue
    }
    set xs [lsort -integer [list [expr {$fx ? $ox - $x1 : $ox + $x1}] [expr {$fx ? $ox - $x2 : $ox + $x2}]]]
    set ys [lsort -integer [list [expr {$fy ? $oy - $y1 : $oy + $y1}] [expr {$fy ? $oy - $y2 : $oy + $y2}]]]
    odb::dbSBox_create [dict get $wires $net_name] [$tech findLayer $layer] \
      [lindex $xs 0] [lindex $ys 0] [lindex $xs 1] [lindex $ys 1] STRIPE
  }
  foreach via_box $partition_via_boxes {
    lassign $via_box net_name kind name x y shape
    if {$kind eq "block"} {
      set via [dict get $via_names $name]
    } else {
      set via [$tech findVia $name]
      if {$fx || $fy} {
        fail "$prefix is mirrored and holds the technology via $name"
      }
    }
    odb::dbSBox_create [dict get $wires $net_name] $via \
      [expr {$fx ? $ox - $x : $ox + $x}] [expr {$fy ? $oy - $y : $oy + $y}] $shape
  }

  # Set probes along the supply pins, every probe step
  set step [expr {round($probe_step * $dbu)}]
  set half [expr {$dbu / 2}]
  foreach pin $partition_pins {
    lassign $pin net_name layer x1 y1 x2 y2
    if {$layer ne $pin_layer} {
      continue
    }
    set net [$block findNet $net_name]
    set probe_master [dict get $probe_masters [$net getSigType]]
    set vertical [expr {$y2 - $y1 >= $x2 - $x1}]
    set length [expr {$vertical ? $y2 - $y1 : $x2 - $x1}]
    set points [expr {max(1, $length / $step)}]
    for {set index 0} {$index < $points} {incr index} {
      set along [expr {round(($index + 0.5) * $length / double($points))}]
      set px [expr {$vertical ? ($x1 + $x2) / 2 : $x1 + $along}]
      set py [expr {$vertical ? $y1 + $along : ($y1 + $y2) / 2}]
      set px [expr {$fx ? $ox - $px : $ox + $px}]
      set py [expr {$fy ? $oy - $py : $oy + $py}]
      set probe [odb::dbInst_create $block $probe_master flat_ir_probe/$prefix/$probe_count]
      $probe setLocation [expr {$px - $half}] [expr {$py - $half}]
      $probe setPlacementStatus FIRM
      [$probe findITerm P] connect $net
      incr probe_count
    }
  }
  lappend instances $prefix
}
puts "flat ir: [llength $partitions] partitions replaced by $cell_count cells and their grids, $probe_count probes on $pin_layer"

# Join the copied cells' supply pins, then check them against the partition's own joins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set wrong 0
foreach inst_name $instances {
  foreach cell $partition_cells {
    lassign $cell name master_name orient x y supplies
    set copy [$block findInst $inst_name/$name]
    foreach {pin net_name} $supplies {
      set net [[$copy findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getName] ne $net_name} {
        incr wrong
      }
    }
  }
}
if {$wrong} {
  fail "$wrong supply pins of the copied cells are not on the partition's nets"
}
puts "flat ir: supply pins joined as in the partition"

# Set each cell's power
set top_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match flat_ir_probe/* $name] && [lsearch -exact $instances [lindex [split $name /] 0]] < 0 &&
      [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend top_names $name [[$inst getMaster] getName]
  }
}
set partition_names {}
foreach cell $partition_cells {
  lappend partition_names [lindex $cell 0] [lindex $cell 1]
}
lassign [level_powers top $top_power $top_names] top_assigned top_factor top_sum top_matched
lassign [level_powers partition $partition_power $partition_names] partition_assigned partition_factor partition_sum \
  partition_matched
set file [open $out/power.csv w]
puts $file "level,copies,table_mw,analysed_mw,matched_pct,table"
puts $file [format "top,1,%.3f,%.3f,%.1f,%s" [expr {1e3 * $top_sum}] [expr {1e3 * $top_sum * $scale}] $top_matched $top_power]
puts $file [format "partition,%d,%.3f,%.3f,%.1f,%s" [llength $instances] [expr {1e3 * $partition_sum}] \
  [expr {1e3 * $partition_sum * $scale}] $partition_matched $partition_power]
close $file
set total 0.0
dict for {name watts} $top_assigned {
  set watts [expr {$watts * $top_factor * $scale}]
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr {$total + $watts}]
}
foreach prefix $instances {
  dict for {name watts} $partition_assigned {
    set watts [expr {$watts * $partition_factor * $scale}]
    set_pdnsim_inst_power -inst $prefix/$name -power $watts
    set total [expr {$total + $watts}]
  }
}
puts [format "flat ir: analysed power %.2f mW = %.2f x (top %.2f mW + %d x partition %.2f mW)" \
  [expr {1e3 * $total}] $scale [expr {1e3 * $top_sum}] [llength $instances] [expr {1e3 * $partition_sum}]]

# Find the value nearest to x in a sorted list
proc nearest {values x} {
  set index [lsearch -bisect -real $values $x]
  set best [lindex $values [expr {max($index, 0)}]]
  set next [lindex $values [expr {$index + 1}]]
  if {$next ne "" && abs($next - $x) < abs($best - $x)} {
    set best $next
  }
  return $best
}

# Solve each rail, fed at the taps alone
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set figures [dict create]
foreach net_name {VDD VSS} {
  puts "flat ir: solving $net_name"
  set voltages $out/$net_name.voltage.csv
  file delete $voltages $out/$net_name.errors.txt
  if {[catch {with_output_to_variable report {
      analyze_power_grid -net $net_name -source_type FULL -voltage_file $voltages -error_file $out/$net_name.errors.txt
    }} message]} {
    fail "analyze_power_grid on $net_name: $message"
  }
  puts $report
  if {![regexp {Total power\s*:\s*(\S+)} $report -> solved_power] || ![string is double -strict $solved_power]} {
    fail "no total power in the report of $net_name"
  }
  if {abs($solved_power - $total) > 0.01 * $total} {
    fail [format "$net_name solved at %.2f mW, not the %.2f mW given" [expr {1e3 * $solved_power}] [expr {1e3 * $total}]]
  }
  if {[file exists $out/$net_name.errors.txt] && [file size $out/$net_name.errors.txt]} {
    fail "$net_name is not in one piece, see $out/$net_name.errors.txt"
  }
  if {![file exists $voltages]} {
    fail "no voltage file for $net_name"
  }

  # Read each pin's drop
  set file [open $voltages]
  gets $file header
  if {[lrange [split $header ,] end-2 end] ne {{X location} {Y location} Voltage}} {
    fail "unknown columns in $voltages: $header"
  }
  set worst {0.0 ""}
  set top_worst {0.0 ""}
  set probe_worst {0.0 ""}
  set strap_drops [dict create]
  set strap_ys [dict create]
  set cell_drops {}
  set tiles [dict create]
  set rows 0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set y [lindex $fields end-1]
    set x [lindex $fields end-2]
    set name [join [lrange $fields 0 end-5] ,]
    if {![string is double -strict $volts] || ![string is double -strict $x] || ![string is double -strict $y]} {
      fail "unparsed line in $voltages: $line"
    }
    incr rows
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {[string match flat_ir_probe/* $name]} {
      set prefix [lindex [split $name /] 1]
      dict lappend strap_drops $prefix/[format %.3f $x] [list $y $drop]
      if {$drop > [lindex $probe_worst 0]} {
        set probe_worst [list $drop "$name ($x, $y)"]
      }
      continue
    }
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop "$name ($x, $y)"]
    }
    set prefix [lindex [split $name /] 0]
    if {[lsearch -exact $instances $prefix] >= 0} {
      lappend cell_drops [list $prefix $x $y $drop $name]
    } elseif {$drop > [lindex $top_worst 0]} {
      set top_worst [list $drop "$name ($x, $y)"]
    }
    set key [expr {int($x / $tile)}],[expr {int($y / $tile)}]
    if {![dict exists $tiles $key] || [dict get $tiles $key] < $drop} {
      dict set tiles $key $drop
    }
  }
  close $file
  if {!$rows || ![dict size $strap_drops] || ![llength $cell_drops]} {
    fail "$voltages holds no probe or no partition cell"
  }
  puts "flat ir: $net_name read $rows pins"

  # Measure each partition cell against the nearest point of the nearest strap of its rail
  set straps [dict create]
  dict for {key points} $strap_drops {
    lassign [split $key /] prefix x
    dict lappend straps $prefix $x
    set points [lsort -real -index 0 $points]
    dict set strap_ys $key [lmap point $points {lindex $point 0}]
    dict set strap_drops $key [lmap point $points {lindex $point 1}]
  }
  dict for {prefix xs} $straps {
    dict set straps $prefix [lsort -real $xs]
  }
  set share_worst {-1.0 "" ""}
  set partition_worst [dict create]
  foreach entry $cell_drops {
    lassign $entry prefix x y drop name
    set strap [nearest [dict get $straps $prefix] $x]
    set key $prefix/$strap
    set reference [lindex [dict get $strap_drops $key] [lsearch -exact -real [dict get $strap_ys $key] \
      [nearest [dict get $strap_ys $key] $y]]]
    set share [expr {$drop - $reference}]
    if {![dict exists $partition_worst $prefix] || [dict get $partition_worst $prefix] < $share} {
      dict set partition_worst $prefix $share
    }
    if {$share > [lindex $share_worst 0]} {
      set share_worst [list $share "$name ($x, $y)" "strap at x $strap [format %.2f [expr {1e3 * $reference}]] mV"]
    }
  }

  # Write the tile map
  set map [open $out/$net_name.tiles.csv w]
  puts $map "x_um,y_um,size_um,drop_mv,drop_pct"
  foreach key [lsort [dict keys $tiles]] {
    lassign [split $key ,] column row
    set drop [dict get $tiles $key]
    puts $map [format "%.1f,%.1f,%g,%.4f,%.5f" [expr {$column * $tile}] [expr {$row * $tile}] $tile \
      [expr {1e3 * $drop}] [expr {100 * $drop / $supply}]]
  }
  close $map

  set percent [expr {100.0 / $supply}]
  dict set figures $net_name [dict create \
    total [list [expr {[lindex $worst 0] * $percent}] [lindex $worst 1]] \
    top [list [expr {[lindex $probe_worst 0] * $percent}] [lindex $probe_worst 1]] \
    top_cells [list [expr {[lindex $top_worst 0] * $percent}] [lindex $top_worst 1]] \
    partition [list [expr {[lindex $share_worst 0] * $percent}] "[lindex $share_worst 1], [lindex $share_worst 2]"] \
    partition_alone [list [expr {[dict get $partition_alone $net_name] * $percent}] $partition_master]]
  foreach prefix [lsort [dict keys $partition_worst]] {
    puts [format "flat ir: %s %s drop inside %.4f%%" $net_name $prefix [expr {[dict get $partition_worst $prefix] * $percent}]]
  }
}

# Write the outline for the picture
set file [open $out/outline.csv w]
puts $file "kind,name,x1_um,y1_um,x2_um,y2_um"
set die [$block getDieArea]
puts $file [format "die,%s,%.3f,%.3f,%.3f,%.3f" [$block getName] [expr {[$die xMin] / double($dbu)}] \
  [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && ![string match flat_ir_probe* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    puts $file [format "macro,%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
foreach tap $tap_boxes {
  lassign $tap net_name x1 y1 x2 y2
  puts $file [format "tap,%s,%.3f,%.3f,%.3f,%.3f" $net_name [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}
foreach entry $partition_boxes {
  lassign $entry name x1 y1 x2 y2
  puts $file [format "partition,%s,%.3f,%.3f,%.3f,%.3f" $name [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}
close $file

# Draw the maps
set drawer [file join [file dirname [file normalize [info script]]] flat_ir_map.py]
if {[catch {exec python3 $drawer --out $out --supply $supply 2>@1} message]} {
  fail "cannot draw the maps: $message"
}
puts $message

# Judge each rail
set failures 0
set summary [open $out/summary.csv w]
puts $summary "rail,figure,drop_pct,limit_pct,drop_pct_at_virus,limit_pct_at_virus,where"
foreach net_name {VDD VSS} {
  foreach {figure label limit_key} {total "flat worst" total top "top at the partition pins" top
      top_cells "top's own cells" top partition "inside the worst partition" partition
      partition_alone "partition alone fed at its pins" partition} {
    lassign [dict get $figures $net_name $figure] value where
    set limit [dict get $limits $limit_key]
    puts $summary [format "%s,%s,%.4f,%.4f,%.4f,%.4f,\"%s\"" $net_name $figure $value $limit \
      [expr {$value / $scale}] [expr {$limit / $scale}] $where]
    set verdict ok
    if {$value > $limit} {
      set verdict FAIL
      incr failures
    }
    puts [format "flat ir: %s, %s %s %.3f%% (%.2f mV), limit %.3f%% (%.3f%% and %.3f%% at the virus power), at %s" \
      $verdict $net_name $label $value [expr {$value * $supply * 10}] $limit [expr {$value / $scale}] [expr {$limit / $scale}] $where]
  }
}
close $summary
puts "flat ir: maps and tables in $out ([expr {[clock seconds] - $started}] s)"
if {$failures} {
  puts "flat ir: FAIL, $failures figures over their limits"
  exit 1
}
puts "flat ir: PASS"
