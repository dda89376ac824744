# Clock insertion and skew at the registers of core_clk and of each receive lane, at one corner

source [file join [file dirname [info script]] load_layout.tcl]

set insertion_limit 350.0
set skew_limit 80.0
set misses 0
set lines {}

lappend lines "clock check at $corner"
lappend lines "  design      $def_file"
lappend lines "  clocks      $clock_state"
lappend lines "  parasitics  $parasitics"

if {!$::clock_tree_built} {
  lappend lines ""
  lappend lines "clock check at $corner: FAIL, there is no clock tree to measure yet"
  set report [open $::env(CHECK_REPORT) w]
  puts $report [join $lines "\n"]
  close $report
  exit 1
}

# Sinks
# core_clk counts every register and SRAM clock pin. A lane clock counts the
# registers that capture the lane's pins, which is where the limit applies.
# The transmit divider and the tx_clk90 register make clocks, not data. They
# hang from a trunk of their own ahead of the core tree and are balanced
# against the transmit lanes, so they are left out of the core tree's sinks.
lassign [core_clock_sinks] clock_sinks(core_clk) left_out
lappend lines "  left out   $left_out clock generator registers of core_clk"
foreach lane {0 1} {
  set capture {}
  set ports [get_ports "rx${lane}_data* rx${lane}_frame*"]
  foreach path [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 4] {
    set register [get_cells -of_objects [get_property $path endpoint]]
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        lappend capture [get_full_name $pin]
      }
    }
  }
  set clock_sinks(rx${lane}_clk) [get_pins [lsort -unique $capture]]
}

# Insertion is the late arrival of the rising clock edge at each sink, from
# the clock's source port. Skew is the spread of those arrivals.
lappend lines ""
lappend lines "Insertion at most $insertion_limit ps, skew at most $skew_limit ps"
lappend lines [format "%-9s %6s %9s %9s %7s  %-44s %s" clock sinks earliest latest skew "latest sink" result]
foreach clock {core_clk rx0_clk rx1_clk} {
  if {[llength $clock_sinks($clock)] == 0} {
    lappend lines [format "%-9s no sinks found" $clock]
    incr misses
    continue
  }
  set arrivals {}
  foreach pin $clock_sinks($clock) {
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  lassign [arrival_spread $arrivals $insertion_limit $skew_limit] earliest latest latest_pin skew ok
  if {!$ok} {
    incr misses
  }
  lappend lines [format "%-9s %6d %9.1f %9.1f %7.1f  %-44s %s" $clock [llength $clock_sinks($clock)] \
    $earliest $latest $skew $latest_pin [expr {$ok ? "ok" : "MISS"}]]
}

lappend lines ""
lappend lines "clock check at $corner: [expr {$misses ? "FAIL ($misses misses)" : "PASS"}]"
set report [open $::env(CHECK_REPORT) w]
puts $report [join $lines "\n"]
close $report
exit [expr {$misses ? 1 : 0}]
