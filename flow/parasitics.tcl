# Parasitics of a routed level

source [file dirname [info script]]/common.tcl

set out $build/spef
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
