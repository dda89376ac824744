# Read one stage at one corner for the layout checks: views, DEF, SDC and parasitics

foreach name {CHECK_LEFS CHECK_DEF CHECK_LIBS CHECK_CORNER CHECK_REPORT FUNC_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "load_layout: $name is not set"
    exit 1
  }
}
set corner $::env(CHECK_CORNER)
set def_file $::env(CHECK_DEF)
if {![file exists $def_file]} {
  puts "load_layout: no DEF $def_file"
  exit 1
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $def_file
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# Clock tree
# A built tree drives no net with more than 64 clock pins. Before the tree
# the root nets of core_clk and of each lane drive hundreds or thousands.
set tree_fanout_limit 64
set clock_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set term [$inst findITerm CLK]
  if {$term ne "NULL" && [$term getNet] ne "NULL"} {
    dict incr clock_pins [[$term getNet] getName]
  }
}
set widest_clock_net ""
set widest_clock_fanout 0
dict for {net sinks} $clock_pins {
  if {$sinks > $widest_clock_fanout} {
    set widest_clock_net $net
    set widest_clock_fanout $sinks
  }
}
set ::clock_tree_built [expr {$widest_clock_fanout <= $tree_fanout_limit}]

read_sdc $::env(FUNC_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  set clock_state "propagated through the built tree"
} else {
  set clock_state "ideal, no clock tree yet ($widest_clock_net drives $widest_clock_fanout clock pins)"
}

# Parasitics
# The SPEF is read after the SDC, because a load set later would be timed
# without it.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} {
    puts "load_layout: no SPEF $::env(CHECK_SPEF)"
    exit 1
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted, [file tail $::env(CHECK_SPEF)]"
} elseif {[info exists ::env(CHECK_RCX)] && $::env(CHECK_RCX) ne ""} {
  # A routed stage is extracted with the platform's rules
  # The extraction stays in the database, where the timer does not see it,
  # until it is written out and read back.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CHECK_RCX)
  set spef_file [file rootname $::env(CHECK_REPORT)].spef
  write_spef $spef_file
  read_spef $spef_file
  set parasitics "extracted from the routed wires"

  # Nets with one pin or none are the only ones left without parasitics
  with_output_to_variable annotation {
    report_parasitic_annotation
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "load_layout: the parasitic annotation report could not be read"
    exit 1
  }
  if {$unannotated > $::env(CHECK_UNANNOTATED_LIMIT)} {
    puts "load_layout: $unannotated drivers have no parasitics after reading $spef_file"
    exit 1
  }
} else {
  source [file join [file dirname [info script]] .. flow rc.tcl]
  set parasitics "estimated from placement"
  if {[info exists ::env(CHECK_CLOCK_LAYER)] && $::env(CHECK_CLOCK_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CHECK_CLOCK_LAYER)
    append parasitics ", clock wires on $::env(CHECK_CLOCK_LAYER)"
  }
  estimate_parasitics -placement
}

# Earliest and latest of a list of {arrival pin}, with the latest pin, the
# spread and whether both meet the insertion and skew limits
proc arrival_spread {arrivals insertion_limit skew_limit} {
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set ok [expr {$latest <= $insertion_limit && $skew <= $skew_limit}]
  return [list $earliest $latest $latest_pin $skew $ok]
}

# Sinks of core_clk: every register and SRAM clock pin, less the registers
# that make the transmit clocks (the divider and the tx_clk90 register), which
# hang from a trunk of their own ahead of the core tree. Returns the sinks and
# the count left out.
proc core_clock_sinks {} {
  set generator_pins {}
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] == 0} {
      continue
    }
    foreach cell [get_fanin -to $sources -only_cells -flat] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
          lappend generator_pins [get_full_name $pin]
        }
      }
    }
  }
  set sinks {}
  set left_out 0
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if {[get_full_name $pin] in $generator_pins} {
      incr left_out
    } else {
      lappend sinks $pin
    }
  }
  return [list $sinks $left_out]
}
