# Parasitics of a routed level

source [file dirname [info script]]/common.tcl

set out $build/spef
if {[info exists ::env(FLOW_SPEF_DIR)]} {
  set out $::env(FLOW_SPEF_DIR)
}
file mkdir $out
set nominal $out/${level}_typical.spef
file delete -force $nominal

# Read the layout with the kit's views
read_physical_views
read_def $build/6_final.def

# Check the via resistances.
# The platform's RC script, sourced by the layout stages for wire estimates, leaves cut
# resistances at a tenth of the technology LEF's or less, and the extractor reads them from
# the database. This session reads the LEF afresh and never sources that script.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    if {[$layer getResistance] <= 0} {
      error "[$layer getName] has no via resistance"
    }
    puts [format "parasitics: %s %.2f ohm a cut" [$layer getName] [$layer getResistance]]
  }
}

# Take the fill in as metal of a grounded net.
# Floating fill couples less than grounded metal, so this bounds the fill's capacitance.
if {[info exists ::env(FLOW_FILL_SHAPES)]} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set fill [odb::dbNet_create $block FILL_BOUND]
  $fill setSpecial
  $fill setSigType GROUND
  set wire [odb::dbSWire_create $fill ROUTED]
  set shapes 0
  set handle [open $::env(FLOW_FILL_SHAPES)]
  while {[gets $handle line] >= 0} {
    lassign $line layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || ![string is integer -strict $y2]} {
      error "unreadable fill shape: $line"
    }
    odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 FILLWIRE
    incr shapes
  }
  close $handle
  if {!$shapes} {
    error "no fill shapes in $::env(FLOW_FILL_SHAPES)"
  }
  puts "parasitics: $shapes fill shapes taken in as grounded metal"
}

# Extract on the kit's nominal rules
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $nominal

set nets 0
set handle [open $nominal]
while {[gets $handle line] >= 0} {
  incr nets [string match "\\*D_NET *" $line]
}
close $handle
if {!$nets} {
  error "$nominal holds no nets"
}
puts "parasitics: $level typical, $nets nets on [file tail $rules]"
