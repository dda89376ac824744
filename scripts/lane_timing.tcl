# Lane timing at one corner: every transmit pin against its forwarded clock
# edges, the receive capture slack and lane clock on both edges, and the east
# pin order.

source [file join [file dirname [info script]] load_layout.tcl]

set half_bit 555.5
set window 420.0
set skew_budget [expr {$half_bit - $window}]
set insertion_limit 350.0
set skew_limit 80.0
set misses 0
set unreadable {}
set lines {}

# Path ends give their times in seconds
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# A figure that is not a finite number, or lies beyond 100 ns, is counted
# and reported instead of being used.
proc figure {value what} {
  if {![string is double -strict $value] || [string match -nocase *inf* $value]
      || [string match -nocase *nan* $value] || abs($value) > 1e5} {
    lappend ::unreadable "$what ($value)"
    return 0.0
  }
  return $value
}

lappend lines "lane timing at $corner"
lappend lines "  design      $def_file"
lappend lines "  clocks      $clock_state"
lappend lines "  parasitics  $parasitics"
if {!$::clock_tree_built} {
  lappend lines "  Before the tree the forwarded clocks carry the SDC's stand-in latency, so every figure is an estimate."
}

# Transmit lanes
# Each data and frame pin must hold its bit from 420 ps before to 420 ps after
# the forwarded edge in the bit's centre, so its transitions may lie at most
# 135.5 ps from the ideal place, half a bit from that edge. "before" is the
# forwarded edge less the latest arrival of the bit centred on it, "after" the
# earliest arrival of the next bit less the edge, both at the pins. They hold
# the derates, the duty-cycle error and the reconvergence credit of the shared
# clock path, but not the clock uncertainty, which only the slack includes.

# The uncertainty of each check is read off one path timed without the
# reconvergence credit. The path end names the forwarded edge of the first
# period, and the edge that the check uses lies a whole number of periods
# away, next to the required time.
sta::set_crpr_enabled 0
foreach lane {0 1} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -to [get_ports "tx${lane}_data*"] -path_delay $delay] 0]
    if {$path eq ""} {
      puts "lane_timing: tx$lane has no timed path"
      exit 1
    }
    set clock_edge [$path target_clk_edge]
    set period [figure [ps [[$clock_edge clock] period]] "tx$lane period"]
    set required [figure [ps [$path data_required_time]] "tx$lane $delay required time"]
    set margin [figure [ps [$path margin]] "tx$lane $delay margin"]
    set edge_arrival [expr {[ps [$clock_edge time]] + [figure [ps [$path target_clk_delay]] "tx$lane clock delay"]}]
    set estimate [expr {$delay eq "max" ? $required + $margin : $required - $margin}]
    if {$period > 0} {
      set edge_arrival [expr {$edge_arrival + $period * round(($estimate - $edge_arrival) / $period)}]
    }
    set data_arrival [figure [ps [$path data_arrival_time]] "tx$lane $delay arrival"]
    set slack [figure [ps [$path slack]] "tx$lane $delay slack"]
    if {$delay eq "max"} {
      set uncertainty($lane,max) [expr {$edge_arrival - $data_arrival - $margin - $slack}]
    } else {
      set uncertainty($lane,min) [expr {$data_arrival - $edge_arrival - $margin - $slack}]
    }
  }
}
sta::set_crpr_enabled 1

lappend lines ""
lappend lines "Transmit: each of the 66 data and frame pins of a lane valid $window ps before and after every forwarded edge (ps)"
lappend lines "  latest     the pin whose bit starts last, and when it starts against the edge (ideal -$half_bit)"
lappend lines "  earliest   the pin whose next bit starts first, and when it starts against the edge (ideal +$half_bit)"
lappend lines "  skew       latest and earliest start against the ideal place, budget +-$skew_budget"
lappend lines "  window     slack against $window ps before and after the edge"
lappend lines "  SDC        setup and hold slack of the output delays, with the clock uncertainty"
lappend lines [format "  clock uncertainty in the SDC slack: setup %.1f and %.1f, hold %.1f and %.1f (tx0, tx1)" \
  $uncertainty(0,max) $uncertainty(1,max) $uncertainty(0,min) $uncertainty(1,min)]
lappend lines [format "%-5s %-5s %-14s %7s  %-14s %7s  %15s  %15s  %15s  %s" \
  lane edge latest at earliest at "skew late/early" "window bef/aft" "SDC setup/hold" result]

foreach lane {0 1} {
  set ports [get_ports "tx${lane}_data* tx${lane}_frame*"]
  set port_names [lsort [lmap port $ports {get_full_name $port}]]
  foreach edge {rise fall} {
    set before($edge) {}
    set after($edge) {}
    set setup($edge) {}
    set hold($edge) {}
  }
  foreach delay {max min} {
    foreach path [find_timing_paths -to $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 16] {
      set clock_edge [$path target_clk_edge]
      if {[get_name [$clock_edge clock]] ne "tx${lane}_fwd_clk"} {
        continue
      }
      set edge [expr {[$clock_edge transition] eq "^" ? "rise" : "fall"}]
      set pin [get_full_name [get_property $path endpoint]]
      set slack [figure [ps [$path slack]] "$pin $delay slack"]
      set margin [figure [ps [$path margin]] "$pin $delay margin"]
      set window_side [expr {$slack + $margin + $uncertainty($lane,$delay)}]
      if {$delay eq "max"} {
        lappend before($edge) [list $window_side $pin]
        lappend setup($edge) $slack
      } else {
        lappend after($edge) [list $window_side $pin]
        lappend hold($edge) $slack
      }
    }
  }

  foreach edge {rise fall} {
    # Every pin is paired with both forwarded edges, and the nearest pairing
    # is the one that binds, so the smallest value of each pin counts.
    set timed_before [lsort -unique [lmap item $before($edge) {lindex $item 1}]]
    set timed_after [lsort -unique [lmap item $after($edge) {lindex $item 1}]]
    if {$timed_before ne $port_names || $timed_after ne $port_names} {
      set untimed {}
      foreach name $port_names {
        if {$name ni $timed_before || $name ni $timed_after} {
          lappend untimed $name
        }
      }
      lappend lines [format "%-5s %-5s MISS, %d of %d pins timed against this edge, untimed: %s" \
        tx$lane $edge [expr {[llength $port_names] - [llength $untimed]}] [llength $port_names] [join $untimed " "]]
      incr misses
      continue
    }
    lassign [lindex [lsort -real -index 0 $before($edge)] 0] valid_before latest_pin
    lassign [lindex [lsort -real -index 0 $after($edge)] 0] valid_after earliest_pin
    set worst_setup [tcl::mathfunc::min {*}$setup($edge)]
    set worst_hold [tcl::mathfunc::min {*}$hold($edge)]
    set late [expr {$half_bit - $valid_before}]
    set early [expr {$valid_after - $half_bit}]
    set ok [expr {$valid_before >= $window && $valid_after >= $window && abs($late) <= $skew_budget
                  && abs($early) <= $skew_budget && $worst_setup >= 0 && $worst_hold >= 0}]
    if {!$ok} {
      incr misses
    }
    lappend lines [format "%-5s %-5s %-14s %7.1f  %-14s %+7.1f  %+7.1f/%+7.1f  %7.1f/%7.1f  %7.1f/%7.1f  %s" \
      tx$lane $edge $latest_pin [expr {-$valid_before}] $earliest_pin $valid_after $late $early \
      [expr {$valid_before - $window}] [expr {$valid_after - $window}] $worst_setup $worst_hold \
      [expr {$ok ? "ok" : "MISS"}]]
  }
}

# Receive lanes
# Rising-edge registers take the first bit-time, falling-edge registers the
# second. Both are timed from the pins against the lane clock. Bits that the
# block never reads (DW1 and the zero fields of a completion) have no load,
# and every pin with a load must start a timed capture path.
lappend lines ""
lappend lines "Receive: capture slack from the pins on each edge of the lane clock, at least 0 (ps)"
lappend lines [format "%-5s %-5s %6s %7s %-36s %7s %-36s %s" lane edge regs setup "worst setup register" hold "worst hold register" result]
set clock_lines {}
foreach lane {0 1} {
  set ports [get_ports "rx${lane}_data* rx${lane}_frame*"]
  set clock [get_clocks rx${lane}_clk]
  set waveform [$clock waveform]
  set edge_time(rise) [ps [lindex $waveform 0]]
  set edge_time(fall) [ps [lindex $waveform 1]]
  foreach edge {rise fall} {
    set worst(max,$edge) {}
    set worst(min,$edge) {}
    set flops($edge) {}
  }
  set started {}
  foreach delay {max min} {
    foreach path [find_timing_paths -from $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 4] {
      set clock_edge [$path target_clk_edge]
      if {[get_name [$clock_edge clock]] ne "rx${lane}_clk"} {
        continue
      }
      set edge [expr {[$clock_edge transition] eq "^" ? "rise" : "fall"}]
      set register [get_cells -of_objects [get_property $path endpoint]]
      set name [get_full_name $register]
      lappend worst($delay,$edge) [list [figure [ps [$path slack]] "$name $delay slack"] $name]
      lappend flops($edge) $register
      lappend started [get_full_name [get_property $path startpoint]]
    }
  }
  set started [lsort -unique $started]

  set unread {}
  set untimed {}
  foreach port $ports {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      lappend ::unreadable "net of $name"
    } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      lappend unread $name
    } elseif {$name ni $started} {
      lappend untimed $name
    }
  }
  if {[llength $untimed] > 0} {
    lappend lines [format "%-5s MISS, %d pins have a load but no timed capture path: %s" rx$lane \
      [llength $untimed] [join $untimed " "]]
    incr misses
  }

  foreach edge {rise fall} {
    set registers [lsort -unique $flops($edge)]
    set count [llength $registers]
    if {$count == 0} {
      lappend lines [format "%-5s %-5s MISS, no register captures the lane's pins on this edge" rx$lane $edge]
      incr misses
      continue
    }
    lassign [lindex [lsort -real -index 0 $worst(max,$edge)] 0] setup_slack setup_register
    lassign [lindex [lsort -real -index 0 $worst(min,$edge)] 0] hold_slack hold_register
    set ok [expr {$setup_slack >= 0 && $hold_slack >= 0}]
    if {!$ok} {
      incr misses
    }
    lappend lines [format "%-5s %-5s %6d %7.1f %-36s %7.1f %-36s %s" rx$lane $edge $count \
      $setup_slack $setup_register $hold_slack $hold_register [expr {$ok ? "ok" : "MISS"}]]

    # Insertion is the late arrival of the capturing edge at each register's
    # clock pin, from the lane clock port, and skew is their spread.
    set arrivals {}
    foreach register $registers {
      set clock_pin [get_pins -of_objects $register -filter "is_register_clock"]
      set name [get_full_name $clock_pin]
      set arrival [figure [get_property $clock_pin arrival_max_$edge] "$name arrival"]
      lappend arrivals [list [expr {$arrival - $edge_time($edge)}] $name]
    }
    lassign [arrival_spread $arrivals $insertion_limit $skew_limit] earliest latest latest_pin skew ok
    if {!$ok} {
      incr misses
    }
    lappend clock_lines [format "%-7s %-5s %6d %9.1f %9.1f %7.1f  %-40s %s" rx${lane}_clk $edge $count \
      $earliest $latest $skew $latest_pin [expr {$ok ? "ok" : "MISS"}]]
  }
  lappend lines [format "%-5s %d pins without a load (never read): %s" rx$lane [llength $unread] \
    [expr {[llength $unread] ? [join $unread " "] : "none"}]]
}
lappend lines ""
lappend lines "Receive lane clocks at the capture registers: insertion at most $insertion_limit ps, skew at most $skew_limit ps"
lappend lines [format "%-7s %-5s %6s %9s %9s %7s  %-40s %s" clock edge regs earliest latest skew "latest clock pin" result]
lappend lines {*}$clock_lines

# East pins, north to south
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set east_pins {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![regexp {^(tx|rx)[01]_} $name]} {
    continue
  }
  set pin [lindex [$term getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  lappend east_pins [list $y $name [[$box getTechLayer] getName]]
}
set east_pins [lsort -real -decreasing -index 0 $east_pins]

# The order that the interface specification gives the I/O die team
set expected {}
foreach lane {tx0 tx1 rx0 rx1} {
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend expected ${lane}_data\[$bit\]
  }
  lappend expected ${lane}_frame\[0\] ${lane}_clk ${lane}_frame\[1\]
  for {set bit 32} {$bit < 64} {incr bit} {
    lappend expected ${lane}_data\[$bit\]
  }
  if {[string match rx* $lane]} {
    lappend expected ${lane}_rst_n
  }
}
set placed [lmap item $east_pins {lindex $item 1}]
lappend lines ""
if {$placed eq $expected} {
  lappend lines "East pin order: [llength $placed] pins as the interface specification lists them"
} else {
  for {set position 0} {[lindex $placed $position] eq [lindex $expected $position]} {incr position} {}
  lappend lines "East pin order: MISS, position [expr {$position + 1}] from the north holds\
    [lindex $placed $position] where the interface specification has [lindex $expected $position]"
  incr misses
}

if {[info exists ::env(LANE_PINS_DOC)] && $::env(LANE_PINS_DOC) ne ""} {
  set doc [open $::env(LANE_PINS_DOC) w]
  puts $doc ".. Generated by scripts/lane_timing.tcl from the pin positions of the DEF below. Do not edit."
  puts $doc ""
  puts $doc "=============="
  puts $doc "Lane pin order"
  puts $doc "=============="
  puts $doc ""
  puts $doc "These are the east-edge pins of the four lanes as placed in [file tail [file dirname $def_file]]/[file tail $def_file],"
  puts $doc "listed from north to south, for the I/O die team. Position 1 is the northmost"
  puts $doc "pin of each lane, and y is the pin centre above the south edge of the die."
  foreach lane {tx0 tx1 rx0 rx1} {
    set rows {}
    foreach row $east_pins {
      if {[string match ${lane}_* [lindex $row 1]]} {
        lappend rows $row
      }
    }
    set title "$lane ([llength $rows] pins)"
    puts $doc ""
    puts $doc $title
    puts $doc [string repeat - [string length $title]]
    puts $doc ""
    puts $doc "========  ==============  =========  ====="
    puts $doc "Position  Pin             y (um)     Layer"
    puts $doc "========  ==============  =========  ====="
    set position 0
    foreach row $rows {
      lassign $row y name layer
      puts $doc [format "%-8d  %-14s  %9.3f  %s" [incr position] $name $y $layer]
    }
    puts $doc "========  ==============  =========  ====="
  }
  close $doc
  lappend lines "Pin order written to $::env(LANE_PINS_DOC)"
}

if {[llength $unreadable] > 0} {
  lappend lines ""
  lappend lines "MISS, [llength $unreadable] figures could not be read, such as [lindex $unreadable 0]"
  incr misses
}

lappend lines ""
lappend lines "lane timing at $corner: [expr {$misses ? "FAIL ($misses misses)" : "PASS"}]"
set report [open $::env(CHECK_REPORT) w]
puts $report [join $lines "\n"]
close $report
exit [expr {$misses ? 1 : 0}]
