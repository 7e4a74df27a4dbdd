# Coupling report of the router

# Read a corner's parasitics and keep the couplings between nets
proc read_coupled_parasitics {corner file} {
  read_spef -corner $corner -keep_capacitive_coupling $file
}

# Return the coupling of a net at a corner in fF, and the four nets that take most of it, as
# name and fF
proc net_aggressors {net_name corner} {
  with_output_to_variable text {report_net_couplings -corner $corner -digits 2 $net_name}
  set lines [split [string trim $text] "\n"]
  if {![regexp {^Net \S+: [0-9.]+ fF, coupled ([0-9.]+)} [lindex $lines 0] -> coupled]} {
    error "no couplings of $net_name: $text"
  }
  set aggressors {}
  foreach line [lrange $lines 1 end] {
    if {![regexp {^\s+(\S+)\s+([0-9.]+)$} $line -> name value]} {
      error "unread coupling line: $line"
    }
    lappend aggressors [list [string map {\\ {}} $name] $value]
  }
  return [list $coupled [lrange [lsort -real -decreasing -index 1 $aggressors] 0 3]]
}

# Read the warning of the repair's coupling analysis on inputs of blocks from its output.
# Returns the count, the worst input, its slew and the aim, or nothing without the warning.
proc read_coupling_warning {text} {
  if {![string match "*RSZ-9973*" $text]} {
    return {}
  }
  if {![regexp {RSZ-9973\] Switching neighbours could put (\d+) input\(s\) of blocks over their limit of slew: (\S+) has ([0-9]+\.[0-9]+), where repairs aim under ([0-9]+\.[0-9]+)} \
        $text -> count worst slew aim]} {
    error "unread warning RSZ-9973"
  }
  return [list $count [string map {\\ {}} $worst] $slew $aim]
}
