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

# Extraction rules of the corner.
# The kit's reference rules hold the nominal model alone. Its other rules come at min, nom
# and max, but at nom they cost the partition over 3 ns of setup against the reference, so
# they are read only as ratios: each value of the reference is scaled by the max (slow) or
# min (fast) value over the nom value at the same place in those rules.
set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
set reference_rules $kit_rules/IHP_rcx_patterns.rules
set corner_models {slow max typical nom fast min}
if {![dict exists $corner_models $corner]} {
  error "no extraction model for the $corner corner"
}
set model [dict get $corner_models $corner]

proc read_lines {file} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  return $lines
}

proc numeric_row {words} {
  if {[llength $words] != 4} {
    return 0
  }
  foreach word $words {
    if {![string is double -strict $word]} {
      return 0
    }
  }
  return 1
}

proc spread {values} {
  set values [lsort -real $values]
  return [format "median %.3f, %.3f to %.3f" \
    [lindex $values [expr {[llength $values] / 2}]] [lindex $values 0] [lindex $values end]]
}

set rules $out/${level}_$corner.rules
if {$model eq "nom"} {
  file copy -force $reference_rules $rules
  puts "extract: $corner corner on the reference rules, unscaled"
} else {
  set reference [read_lines $reference_rules]
  set nominal [read_lines $kit_rules/ihp-sg13g2.nom.magic.rules]
  set extreme [read_lines $kit_rules/ihp-sg13g2.$model.magic.rules]
  if {[llength $reference] != [llength $nominal] || [llength $nominal] != [llength $extreme]} {
    error "the kit's rules differ in length"
  }
  set section ""
  set scaled {}
  set resistance {}
  set capacitance {}
  foreach line $reference nominal_line $nominal extreme_line $extreme {
    set words [regexp -all -inline {\S+} $line]
    set nominal_words [regexp -all -inline {\S+} $nominal_line]
    set extreme_words [regexp -all -inline {\S+} $extreme_line]
    if {[lindex $words 0] eq "Metal"} {
      set section [lindex $words 2]
    }
    if {![numeric_row $words]} {
      if {$words ne $nominal_words || $words ne $extreme_words} {
        error "the kit's rules differ in form: $line"
      }
      lappend scaled $line
      continue
    }
    if {![numeric_row $nominal_words] || ![numeric_row $extreme_words]} {
      error "the kit's rules differ in form: $line"
    }

    # Rows of resistance tables hold two spacings and the resistance, others a spacing,
    # the coupling and fringe capacitance, and the resistance
    set columns [expr {$section eq "RESOVER" ? {3} : {1 2 3}}]
    foreach column $columns {
      set nominal_value [lindex $nominal_words $column]
      if {$nominal_value > 0} {
        set ratio [expr {[lindex $extreme_words $column] / $nominal_value}]
        lset words $column [format %.6g [expr {[lindex $words $column] * $ratio}]]
        lappend [expr {$column == 3 ? "resistance" : "capacitance"}] $ratio
      }
    }
    lappend scaled [join $words " "]
  }
  if {![llength $resistance] || ![llength $capacitance]} {
    error "no scaled values in the kit's rules"
  }
  set handle [open $rules w]
  puts -nonewline $handle [join $scaled "\n"]
  close $handle
  puts "extract: $corner corner on the reference rules scaled to the kit's $model rules"
  puts "extract: $corner resistance over nominal: [spread $resistance] ([llength $resistance] values)"
  puts "extract: $corner capacitance over nominal: [spread $capacitance] ([llength $capacitance] values)"
  puts "extract: $corner all values over nominal: [spread [concat $resistance $capacitance]]"
}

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
