# Hand-off views read back as an integrator would, at one corner: pin sides of the abstract, lane pins timed from the Liberty

foreach name {CHECK_LEF CHECK_CORNER CHECK_REPORT_OUT CHECK_DRIVER_LIB HANDOFF_DIR TECH_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff_check: $name is not set"
    exit 1
  }
}
set corner $::env(CHECK_CORNER)
set views $::env(HANDOFF_DIR)
set liberty $views/nqs_$corner.lib
set lane_report $views/lane_timing.txt
set work_dir [file dirname $::env(CHECK_REPORT_OUT)]
file mkdir $work_dir
foreach file [list $::env(CHECK_LEF) $liberty $lane_report] {
  if {![file exists $file]} {
    puts "handoff_check: no $file"
    exit 1
  }
}

# The Liberty and the lane report must agree within these many ps on every
# lane slack. Data and forwarded clock share the core_clk pin and trunk
# inside the block, which the model hides, so the top gives them no
# reconvergence credit and reads the transmit slack up to about 14 ps lower
# than the block does. The setup and hold arcs of the receive pins fold the
# data and clock paths behind each pin into one figure, which agrees with
# the block's own slack within about 10 ps.
set tolerance(rx) 15.0
set tolerance(tx) 20.0
set misses 0
set lines {}

proc miss {text} {
  lappend ::lines $text
  incr ::misses
}

lappend lines "hand-off check at [string toupper $corner]"
lappend lines "  abstract     $::env(CHECK_LEF)"
lappend lines "  model        $liberty"
lappend lines "  lane report  $lane_report"

# Abstract
read_lef $::env(TECH_LEF)
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster nqs]
if {$master eq "NULL"} {
  puts "handoff_check: $::env(CHECK_LEF) has no macro nqs"
  exit 1
}
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set outline [format "%.3f x %.3f" [expr {double($width) / $micron}] [expr {double($height) / $micron}]]
lappend lines "  outline      $outline um, class [$master getType]"
if {[info exists ::env(CHECK_OUTLINE)]} {
  set planned [format "%.3f x %.3f" {*}$::env(CHECK_OUTLINE)]
  if {$outline ne $planned} {
    miss "MISS, the outline is $outline um where the floorplan has $planned um"
  }
}

# Pin sides
# Every signal pin must touch exactly the edge that the floorplan plans for
# its group.
proc planned_side {name} {
  if {[regexp {^te[0-3]_} $name]} {
    return west
  } elseif {[regexp {^ring_} $name]} {
    return north
  } elseif {[regexp {^(tx|rx)[01]_} $name]} {
    return east
  } elseif {[regexp {^(core_clk|core_rst_n|scan_)} $name]} {
    return south
  }
  return ""
}

set sides {west north east south}
foreach side $sides {
  set placed($side) 0
  set wrong($side) {}
}
set supplies {}
set ports {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  lappend ports [list $name [string tolower [$mterm getIoType]]]
  set planned [planned_side $name]
  set touched {}
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      if {[$box xMin] <= 0} { lappend touched west }
      if {[$box xMax] >= $width} { lappend touched east }
      if {[$box yMin] <= 0} { lappend touched south }
      if {[$box yMax] >= $height} { lappend touched north }
    }
  }
  set touched [lsort -unique $touched]
  if {$planned eq ""} {
    miss "MISS, pin $name belongs to no planned group"
  } elseif {$touched ne $planned} {
    lappend wrong($planned) "$name ([expr {[llength $touched] ? [join $touched /] : "inside"}])"
  } else {
    incr placed($planned)
  }
}
lappend lines ""
lappend lines "Pin sides: west te*, north ring*, east tx* and rx*, south core_clk, core_rst_n and scan*"
lappend lines [format "%-6s %6s %6s  %s" side pins wrong "wrong pins (edge they touch)"]
foreach side $sides {
  lappend lines [format "%-6s %6d %6d  %s" $side $placed($side) [llength $wrong($side)] [join $wrong($side) " "]]
  if {[llength $wrong($side)] > 0} {
    incr misses
  }
}
lappend lines "Supply pins, not judged by side: [join [lsort -unique $supplies] " "]"

# Obstructions
# The top may route over the block on no layer that the block uses.
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
set unblocked {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $blocked} {
    lappend unblocked $layer
  }
}
if {[llength $unblocked] > 0} {
  miss "MISS, no obstruction on [join $unblocked " "]"
} else {
  lappend lines "Obstructions on every layer from M1 to M9"
}

# Empty top
# One instance of the block, every port brought straight out.
set buses [dict create]
foreach port $ports {
  lassign $port name direction
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    set bus_direction($base) $direction
  } else {
    dict set buses $name {}
    set bus_direction($name) $direction
  }
}
set top_file $work_dir/nqs_top_$corner.v
set top [open $top_file w]
puts $top "// Generated by scripts/handoff_check.tcl: the block alone in an empty top"
puts $top "module nqs_top ([join [dict keys $buses] ", "]);"
set connections {}
dict for {base bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $top "  $bus_direction($base) $range$base;"
  lappend connections ".$base\($base\)"
}
puts $top "  nqs u_nqs ([join $connections ", "]);"
puts $top "endmodule"
close $top

read_liberty $liberty
read_liberty $::env(CHECK_DRIVER_LIB)
read_verilog $top_file
link_design nqs_top

# Interface constraints as the top sees them
# The same clocks, budgets, drivers, loads, uncertainties and derates as the
# block's own functional constraints. The model's arcs are plain delays, so
# the derates apply to them here as they apply to the block's paths.
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_latency -source -fall -early -22.2 [get_clocks core_clk]
set_clock_latency -source -fall -late 22.2 [get_clocks core_clk]

# The model states the transmit arcs against core_clk, rising-edge arcs for
# the registers on the rising edge of tx_clk and falling-edge arcs for those
# on its falling edge. Both edges of tx_clk come from rising edges of
# core_clk, every other one. A clock of twice the period on the port, which
# rises at 0 and falls at 1111 ps, launches each kind of arc on exactly the
# edges that its registers see, and core_clk itself launches none of them.
create_clock -name core_clk_div -period 2222 -waveform {0 1111} -add [get_ports core_clk]
foreach lane {0 1} {
  create_generated_clock -name tx${lane}_fwd_clk -source [get_ports core_clk] -master_clock core_clk -edges {2 4 6} [get_ports tx${lane}_clk]
  create_clock -name rx${lane}_clk -period 2222 [get_ports rx${lane}_clk]
}
set transmit_pins [get_ports {tx*_data* tx*_frame*}]
set_false_path -from [get_clocks core_clk] -to $transmit_pins
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 66.7 [get_clocks {tx0_fwd_clk tx1_fwd_clk rx0_clk rx1_clk}]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_timing_derate -early 0.95 -cell_delay [get_cells u_nqs]
set_timing_derate -late 1.05 -cell_delay [get_cells u_nqs]
set_load 10 [get_ports {tx*_data* tx*_frame* tx*_clk rx*_data* rx*_frame*}]
foreach lane {0 1} {
  set outputs [get_ports "tx${lane}_data* tx${lane}_frame*"]
  set_output_delay -clock tx${lane}_fwd_clk -max 420 $outputs
  set_output_delay -clock tx${lane}_fwd_clk -min -420 $outputs
  set_output_delay -clock tx${lane}_fwd_clk -clock_fall -max 420 -add_delay $outputs
  set_output_delay -clock tx${lane}_fwd_clk -clock_fall -min -420 -add_delay $outputs
  set inputs [get_ports "rx${lane}_data* rx${lane}_frame*"]
  set_input_delay -clock rx${lane}_clk -max 842 $inputs
  set_input_delay -clock rx${lane}_clk -min 269 $inputs
  set_input_delay -clock rx${lane}_clk -clock_fall -max 842 -add_delay $inputs
  set_input_delay -clock rx${lane}_clk -clock_fall -min 269 -add_delay $inputs
}

# Lane report of the block at this corner
# A row that is missing or cannot be read fails the check.
set source [open $lane_report]
set text [read $source]
close $source
set section ""
foreach line [split $text "\n"] {
  if {[regexp {^lane timing at (\S+)$} $line -> section]} {
    set section [string tolower $section]
    continue
  }
  if {$section ne $corner} {
    continue
  }
  if {[regexp {^(tx[01])\s+(rise|fall)\s+.*\s(-?[0-9.]+)/\s*(-?[0-9.]+)\s+(ok|MISS)$} $line -> lane edge setup hold]} {
    set block_slack($lane,$edge,max) $setup
    set block_slack($lane,$edge,min) $hold
  } elseif {[regexp {^(rx[01])\s+(rise|fall)\s+\d+\s+(-?[0-9.]+)\s+\S+\s+(-?[0-9.]+)\s+\S+\s+(ok|MISS)$} $line -> lane edge setup hold]} {
    set block_slack($lane,$edge,max) $setup
    set block_slack($lane,$edge,min) $hold
  }
}

# Lane pins timed from the model
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

lappend lines ""
lappend lines "Lane slack from the Liberty against the block's lane report (ps),\
  within $tolerance(tx) ps on transmit and $tolerance(rx) ps on receive"
lappend lines [format "%-5s %-5s %-6s %5s %9s %9s %9s  %s" lane edge check pins liberty block difference result]
foreach lane {tx0 tx1 rx0 rx1} {
  set lane_ports [get_ports "${lane}_data* ${lane}_frame*"]
  if {[string match tx* $lane]} {
    set clock ${lane}_fwd_clk
    set direction -to
  } else {
    set clock ${lane}_clk
    set direction -from
  }
  foreach delay {max min} {
    foreach edge {rise fall} {
      set worst($edge) {}
      set pins($edge) {}
    }
    foreach path [find_timing_paths $direction $lane_ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 8] {
      set clock_edge [$path target_clk_edge]
      if {$clock_edge eq "NULL" || [get_name [$clock_edge clock]] ne $clock} {
        continue
      }
      set edge [expr {[$clock_edge transition] eq "^" ? "rise" : "fall"}]
      lappend worst($edge) [ps [$path slack]]
      set port [expr {$direction eq "-to" ? [get_property $path endpoint] : [get_property $path startpoint]}]
      lappend pins($edge) [get_full_name $port]
    }
    foreach edge {rise fall} {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      set timed [llength [lsort -unique $pins($edge)]]
      if {$timed == 0} {
        miss [format "%-5s %-5s %-6s MISS, no pin is timed against this edge" $lane $edge $check]
        continue
      }
      set liberty_slack [tcl::mathfunc::min {*}$worst($edge)]
      if {![info exists block_slack($lane,$edge,$delay)]} {
        miss [format "%-5s %-5s %-6s MISS, the lane report has no %s row at %s" $lane $edge $check $edge $corner]
        continue
      }
      set block $block_slack($lane,$edge,$delay)
      set difference [expr {$liberty_slack - $block}]
      set ok [expr {abs($difference) <= $tolerance([string range $lane 0 1])}]
      if {[string match tx* $lane] && $timed != [llength $lane_ports]} {
        set ok 0
      }
      if {!$ok} {
        incr misses
      }
      lappend lines [format "%-5s %-5s %-6s %5d %9.1f %9.1f %+9.1f  %s" $lane $edge $check $timed \
        $liberty_slack $block $difference [expr {$ok ? "ok" : "MISS"}]]
    }
  }
}

lappend lines ""
lappend lines "hand-off check at [string toupper $corner]: [expr {$misses ? "FAIL ($misses misses)" : "PASS"}]"
set report [open $::env(CHECK_REPORT_OUT) w]
puts $report [join $lines "\n"]
close $report
exit [expr {$misses ? 1 : 0}]
