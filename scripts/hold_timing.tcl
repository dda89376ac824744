# Hold slack and earliest arrival of a list of pins, in one mode at one corner

source [file join [file dirname [info script]] load_layout.tcl]

foreach name {HOLD_PINS HOLD_UNANNOTATED_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "hold_timing: $name is not set"
    exit 1
  }
}

# A read SPEF is checked here, since load_layout checks only its own extraction
with_output_to_variable annotation {
  report_parasitic_annotation
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "hold_timing: the parasitic annotation report could not be read"
  exit 1
}
if {$unannotated > $::env(HOLD_UNANNOTATED_LIMIT)} {
  puts "hold_timing: $unannotated drivers have no parasitics"
  exit 1
}

set report [open $::env(CHECK_REPORT).part w]
puts $report "# corner $corner, $clock_state, parasitics $parasitics"
puts $report "unannotated\t$unannotated"
puts $report "worst_hold\t[format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# One line a pin: slack and arrival of the earliest rising and falling edge,
# and where the worst hold path through the pin starts (the first pin on it
# outside the clock network). An untimed pin reads INF and no start.
proc hold_start {pin} {
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] min]
  if {$path eq "NULL"} {
    return -
  }
  foreach step [lreverse [$path pins]] {
    if {![sta::is_clock $step]} {
      return [get_full_name $step]
    }
  }
  return -
}

# The same figures of an output port, which has no arrival properties of its
# own, from its earliest path of each edge, and where the worse one starts.
# Path ends give their times in seconds.
proc port_values {port} {
  set slacks {}
  set arrivals {}
  set start -
  set worst 1e30
  foreach edge {rise fall} {
    set path [lindex [find_timing_paths -${edge}_to $port -path_delay min] 0]
    if {$path eq ""} {
      lappend slacks INF
      lappend arrivals INF
      continue
    }
    set slack [expr {[$path slack] * 1e12}]
    lappend slacks $slack
    lappend arrivals [expr {[$path data_arrival_time] * 1e12}]
    if {$slack < $worst} {
      set worst $slack
      set start -
      foreach step [[$path path] pins] {
        if {![sta::is_clock $step]} {
          set start [get_full_name $step]
          break
        }
      }
    }
  }
  return [list [concat $slacks $arrivals] $start]
}

set names [open $::env(HOLD_PINS)]
set missing 0
while {[gets $names name] >= 0} {
  set start -
  if {[string first / $name] >= 0} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set start [hold_start $pin]
    }
  } else {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts "hold_timing: no pin $name"
    incr missing
    continue
  }
  if {[string first / $name] >= 0} {
    set values {}
    foreach property {slack_min_rise slack_min_fall arrival_min_rise arrival_min_fall} {
      lappend values [get_property $pin $property]
    }
  } else {
    lassign [port_values $pin] values start
  }
  puts $report [join [concat [list $name] $values [list $start]] \t]
}
close $names
close $report
if {$missing > 0} {
  puts "hold_timing: $missing pins not found"
  exit 1
}
file rename -force $::env(CHECK_REPORT).part $::env(CHECK_REPORT)
