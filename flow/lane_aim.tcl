# Forwarded-clock aim on the routed layout, after the last repair
# The clock tree stage aims each lane's forwarded-clock registers on
# placement estimates, and the repairs after it move the core tree that both
# transmit clocks hang from. So once they are done, each lane gets delay
# cells in front of its forwarded-clock registers while the hold slack of its
# pins at SS exceeds their setup slack by at least two cells' delay, and
# gives cells back while its hold falls short of its setup. The
# flow reads the transmit pins 13 to 15 ps worse than sign-off on setup and
# on hold alike (run r15), so the difference between the two holds.

set_thread_count $::env(THREADS)

source $::env(FLOW_DIR)/scenes.tcl
open_stage $::env(AIM_ODB) ss
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

proc lane_slack {lane delay} {
  set worst 1e6
  foreach path [find_timing_paths -to [get_ports [list tx${lane}_data* tx${lane}_frame*]] -path_delay $delay \
                  -group_path_count 200 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  if {$worst == 1e6} {
    error "lane_aim: no timed path to the pins of lane $lane"
  }
  return $worst
}

extract_wires before_aim
set block [ord::get_db_block]
set summary [open $::env(STAGE_DIR)/aim.txt w]
set aimed 0
foreach lane {0 1} {
  set setup [lane_slack $lane max]
  set hold [lane_slack $lane min]
  # Whole cells that do not pass the point where both sides are equal. The
  # flow read setup at the pins 7 ps further below the lane report than hold
  # (run r34), and a cell rounded up past that point had turned a lane's hold
  # at SS to -2.2 ps in the lane report.
  set cells [expr {int(floor(($hold - $setup) / (2.0 * $::env(LANE_AIM_STEP))))}]
  # A lane whose hold falls short of its setup gives back enough cells to
  # turn that round, since the trim below can only move the edge later.
  if {$hold < $setup} {
    set cells [expr {-int(ceil(($setup - $hold) / (2.0 * $::env(LANE_AIM_STEP))))}]
  }
  puts $summary [format "lane %d setup %.1f ps hold %.1f ps at SS, %d delay cells" $lane $setup $hold $cells]
  set registers {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "u_tx$lane/clock_*_q*" $name] && [$inst findITerm CLK] ne "NULL"} {
      lappend registers $inst
    }
  }
  if {[llength $registers] != 2} {
    error "lane_aim: lane $lane has [llength $registers] forwarded-clock registers"
  }

  # Cells given back go from next to the registers first. The tree stage
  # stops at the first cell that passes its lead, and a smaller divider
  # buffer had left tx0 one cell late: 44.6 ps of lead, 1.1 ps of setup and
  # -11.7 ps of hold in the flow's reading (run r39).
  for {set removed 0} {$removed < -$cells} {incr removed} {
    set drivers {}
    foreach inst $registers {
      set driver [net_driver [[$inst findITerm CLK] getNet]]
      if {$driver ne "" && [string match "tx${lane}_clock_*" [$driver getName]] && $driver ni $drivers} {
        lappend drivers $driver
      }
    }
    if {[llength $drivers] == 0} {
      break
    }
    foreach driver $drivers {
      take_out_buffer $driver
    }
    incr aimed
  }
  if {$cells < 0} {
    puts $summary [format "lane %d: %d delay cells taken out" $lane $removed]
  }

  # A buffer takes the loads of one net, so the two registers share one
  # only while they hang from one net
  for {set added 0} {$added < $cells} {incr added} {
    set groups [dict create]
    foreach inst $registers {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
      $inst setDoNotTouch 0
    }
    dict for {net insts} $groups {
      set loads [lmap inst $insts {clock_pin $inst}]
      set buffer [insert_buffer -buffer_cell $::env(TX_CLOCK_DELAY_CELL) -load_pins $loads \
        -buffer_name tx${lane}_clock_aim -net_name tx${lane}_clock_aim]
      [sta::sta_to_db_inst $buffer] setDoNotTouch 1
    }
    foreach inst $registers {
      $inst setDoNotTouch 1
    }
    incr aimed
  }
}

# The new cells are placed and their nets routed; the rest keeps its wires
if {$aimed > 0} {
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1]
  extract_wires after_aim
  foreach lane {0 1} {
    puts $summary [format "lane %d setup %.1f ps hold %.1f ps at SS after the aim" $lane \
      [lane_slack $lane max] [lane_slack $lane min]]
  }
}
# Trim
# A whole cell of 15 ps moves a lane's two sides by 30 ps apart, so a lane
# can stay up to that much off balance. The cells that only the lane's
# forwarded-clock registers hang from, its delay cells and its forwarded-clock
# tree, then take the slower flavour of the same cell, each tried once, where
# that brings the lane's hold less setup nearer LANE_TRIM_TARGET. The cells
# keep their footprint and pins, so no wire changes. Without the trim tx1's
# latest pin missed setup at SS by 0.2 ps in sign-off, with about 17 ps of
# hold (run r34). Trying only the delay cells, and stopping at the first that
# did not help, had left tx0 5.4 ps off balance towards hold in sign-off with
# no delay cell left to slow (run r39).
foreach lane {0 1} {
  set trimmed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {!([string match "tx${lane}_clock_*" $name] || [string match "tx${lane}_forward_clock_*" $name]) \
        || ![string match *_SL $master]} {
      continue
    }
    set setup [lane_slack $lane max]
    set hold [lane_slack $lane min]
    set slow [[ord::get_db] findMaster [regsub {_SL$} $master _L]]
    $inst setDoNotTouch 0
    $inst swapMaster $slow
    set target $::env(LANE_TRIM_TARGET)
    if {abs([lane_slack $lane min] - [lane_slack $lane max] - $target) >= abs($hold - $setup - $target)} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setDoNotTouch 1
      continue
    }
    $inst setDoNotTouch 1
    incr trimmed
  }
  puts $summary [format "lane %d setup %.1f ps hold %.1f ps at SS after %d cells of the slower flavour" $lane \
    [lane_slack $lane max] [lane_slack $lane min] $trimmed]
}
close $summary

write_db $::env(STAGE_DIR)/nqs.odb
write_def $::env(STAGE_DIR)/nqs.def
