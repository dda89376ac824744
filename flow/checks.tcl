# Checks used by the placement and timing scripts

# Read an SDC file and stop if any of its names matched nothing
proc read_sdc_checked {file} {
  with_output_to_variable messages {
    read_sdc $file
  }
  puts -nonewline $messages
  set unmatched [regexp -all -line {(not found|does nothing)} $messages]
  if {$unmatched > 0} {
    error "$file: $unmatched constraints match nothing"
  }
}

# Stop if any endpoint has no timing check in this mode. check_setup also
# lists endpoints whose only path is bounded by set_max_delay from an unclocked
# port (scan_in to the first SI of a chain), so an endpoint with a timed path
# counts as constrained. An output port that a clock is defined on (a
# forwarded clock) is that clock's source, not an endpoint of data.
proc check_constrained {mode} {
  with_output_to_variable messages {
    check_setup -verbose -unconstrained_endpoints
  }
  puts -nonewline $messages
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set unconstrained {}
  foreach line [split $messages "\n"] {
    if {![string match "  *" $line]} {
      continue
    }
    set name [string trim $line]
    if {$name in $clock_ports} {
      continue
    }
    set endpoint [get_pins -quiet $name]
    if {[llength $endpoint] == 0} {
      set endpoint [get_ports -quiet $name]
    }
    if {[llength $endpoint] > 0 && [llength [find_timing_paths -to $endpoint -path_delay max]] > 0} {
      continue
    }
    lappend unconstrained $name
  }
  if {[llength $unconstrained] > 0} {
    error "$mode: [llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
  }
  puts "$mode: every endpoint is constrained"
}
