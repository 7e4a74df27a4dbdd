# Extraction rules of each corner
#
# The kit's reference rules hold the nominal model alone. Its other rules come at min, nom
# and max, but at nom they cost the partition over 3 ns of setup against the reference, so
# they are read only as ratios: each value of the reference is scaled by the max (slow) or
# min (fast) value over the nom value at the same place in those rules.

set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
set reference_rules $kit_rules/IHP_rcx_patterns.rules
set corner_models {slow max typical nom fast min}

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

proc ratio_spread {values} {
  set values [lsort -real $values]
  return [format "median %.3f, %.3f to %.3f" \
    [lindex $values [expr {[llength $values] / 2}]] [lindex $values 0] [lindex $values end]]
}

# Write the rules of a corner as FILE and return FILE. The spread of the ratios is printed
# under TAG.
proc corner_rules {corner file tag} {
  global kit_rules reference_rules corner_models
  if {![dict exists $corner_models $corner]} {
    error "no extraction model for the $corner corner"
  }
  set model [dict get $corner_models $corner]
  if {$model eq "nom"} {
    file copy -force $reference_rules $file
    puts "$tag: $corner corner on the reference rules, unscaled"
    return $file
  }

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
  set handle [open $file w]
  puts -nonewline $handle [join $scaled "\n"]
  close $handle
  puts "$tag: $corner corner on the reference rules scaled to the kit's $model rules"
  puts "$tag: $corner resistance over nominal: [ratio_spread $resistance] ([llength $resistance] values)"
  puts "$tag: $corner capacitance over nominal: [ratio_spread $capacitance] ([llength $capacitance] values)"
  puts "$tag: $corner all values over nominal: [ratio_spread [concat $resistance $capacitance]]"
  return $file
}
