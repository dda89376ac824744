# Scan clock alignment of the clock domains in shift mode
#
# In shift mode every tree hangs from scan_clk through its clock mux. A
# functional path between two domains is then timed as a scan_clk path in
# shift mode, and one that starts in an earlier domain than it ends in needs
# hold cells, although the scan multiplexer of its register does not pass it
# while scan_en is high. Delay cells in front of a mux's scan input (pin B1)
# move its whole domain later in shift mode only: the functional clock enters
# the mux on A1.
#
# The domains are measured here, on the parasitics of the global routes and
# after repair has buffered the long scan_clk nets to the muxes. The tree
# stage of run r34 had read the receive registers at 524 to 526 ps at SS in
# its own session, where a new session on the same database read 189 to 224
# ps (the cause was not found), and sign-off, after routing, about 370 ps.
# The core then took six delay cells and came out 110 ps after the receive
# domains, and 2,850 hold cells went on functional paths from the receive
# FIFOs into the core that only shift mode times.

# Each domain is the mean late arrival of scan_clk at SS over a sample of its
# registers. Every mux gets delay cells until its domain is within
# SCAN_DELAY_STEP ps of the latest one, or SCAN_DELAY_LIMIT cells. Sourced by
# the global routing stage inside its incremental routing, so that the new
# cells' nets get routes of their own.

# The parasitics must be current: they are estimated before the first
# reading and again after each delay cell.
proc shift_mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text {
      report_arrival -scene shift_ss -digits 3 $pin
    }
    if {[regexp {\(scan_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
      set sum [expr {$sum + $late}]
      incr count
    }
  }
  if {$count == 0} {
    error "shift_align: no register of the sample has a scan_clk arrival in shift mode"
  }
  if {$count < [llength $pins]} {
    puts "shift_align: [expr {[llength $pins] - $count}] of [llength $pins] sampled registers have no scan_clk arrival"
  }
  return [expr {$sum / $count}]
}

# The registers of each domain, read in func mode, where each domain has a
# clock of its own
set_mode func
set domains {core_clk u_core_mux tx_clk u_tx_mux tx_clk90 u_tx90_mux rx0_clk u_rx0_mux rx1_clk u_rx1_mux ring_clk u_ring_mux}
foreach {clock mux} $domains {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  set step [expr {max(1, [llength $pins] / 200)}]
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend sample [lindex $pins $index]
  }
  set shift_sample($mux) $sample
  puts "shift_align: $clock has [llength $pins] registers, [llength $sample] sampled, behind $mux"
}

estimate_parasitics -global_routing
set latest 0.0
foreach {clock mux} $domains {
  set arrival($mux) [shift_mean_arrival $shift_sample($mux)]
  set latest [expr {max($latest, $arrival($mux))}]
  puts [format "shift_align: %s registers see scan_clk at %.1f ps at SS" $clock $arrival($mux)]
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {clock mux} $domains {
  set mux_cell [sta::sta_to_db_inst [get_cells u_clocks/$mux/u_mux]]
  set scan_input [get_pins u_clocks/$mux/u_mux/B1]
  lassign [$mux_cell getLocation] x y
  set added 0
  while {$added < $::env(SCAN_DELAY_LIMIT) && $arrival($mux) < $latest - $::env(SCAN_DELAY_STEP)} {
    set kept [$mux_cell isDoNotTouch]
    $mux_cell setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $::env(SCAN_DELAY_CELL) -load_pins $scan_input \
      -location [list [expr {$x / double($dbu) - 1.0}] [expr {$y / double($dbu)}]] \
      -buffer_name ${mux}_scan_delay -net_name ${mux}_scan_delay]
    $mux_cell setDoNotTouch $kept
    [sta::sta_to_db_inst $buffer] setDoNotTouch 1
    incr added
    estimate_parasitics -global_routing
    set arrival($mux) [shift_mean_arrival $shift_sample($mux)]
  }
  puts [format "shift_align: %s registers see scan_clk at %.1f ps against %.1f at the latest domain, %d delay cells" \
    $clock $arrival($mux) $latest $added]
}
