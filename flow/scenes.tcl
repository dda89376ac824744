# Libraries, database and scenes of the stages from the clock tree on

# The macros have one typical view, which is read once and serves every corner.
proc read_corner_libraries {corners} {
  set read {}
  foreach corner $corners {
    foreach lib $::env(LIBS_[string toupper $corner]) {
      if {$lib in $read} {
        continue
      }
      read_liberty $lib
      lappend read $lib
    }
  }
}

proc open_stage {odb corners} {
  read_corner_libraries $corners
  read_db $odb
  uplevel #0 {source $::env(FLOW_DIR)/rc.tcl}
  uplevel #0 {source $::env(FLOW_DIR)/stage_report.tcl}
}

# A mode's scenes must exist before its constraints are read, or the mean
# clock arrival that the port budgets count from finds no register.
proc define_mode_scenes {mode corners} {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env(LIBS_[string toupper $corner])
    if {"${mode}_$corner" ni $::scenes} {
      lappend ::scenes ${mode}_$corner
    }
  }
}

# The constraints source files that expect the global level
proc read_mode_constraints {mode} {
  uplevel #0 [list read_sdc -mode $mode $::env([string toupper $mode]_SDC)]
}

# Extraction reaches timing only once it is written as SPEF and read back
proc extract_wires {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(STAGE_DIR)/$name.spef
  read_spef $::env(STAGE_DIR)/$name.spef
}

# Clock pin of a register, with the bus brackets of its name escaped
proc clock_pin {inst} {
  return [get_pins [string map {\\ {} [ \\[ ] \\]} [$inst getName]]/CLK]
}

# Constraints that both modes take, after which func is current again
proc in_each_mode {body} {
  foreach mode {func shift} {
    set_mode $mode
    uplevel 1 $body
  }
  set_mode func
}

proc propagate_clocks {} {
  in_each_mode {set_propagated_clock [all_clocks]}
}

# Both modes on a built tree, at the given corners
proc read_modes {corners} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
  foreach mode {func shift} {
    define_mode_scenes $mode $corners
  }
  foreach mode {func shift} {
    read_mode_constraints $mode
  }
  propagate_clocks
}

# The instance that drives a net, or "" for a net without one
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# A load pin moves to another net, also on a kept cell
proc move_load {term net} {
  set inst [$term getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $term disconnect
  $term connect $net
  $inst setDoNotTouch $kept
}

# A buffer goes and its loads move to its input net
proc take_out_buffer {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach term [$output_net getITerms] {
    set load [$term getInst]
    if {$load eq $buffer} {
      continue
    }
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $term disconnect
    $term connect $input_net
    $load setDoNotTouch $kept
  }
  $buffer setDoNotTouch 0
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

# The cells that no step may use, and those that no step may change
proc keep_cells {} {
  set_dont_use $::env(PLACE_DONT_USE)
  foreach pattern $::env(PLACE_DONT_TOUCH) {
    set_dont_touch [get_cells $pattern]
  }
}

# The nets of scan_en and scan_mode and of their buffer trees
# (flow/held_nets.tcl). Both are constant in each mode, so the timer sees no
# slew on them. Setup repair had put an inverter on one that drove 14 SE pins
# at 331 ps of slew at SS in sign-off (run r35), so timing repair runs with
# them kept. Slew repair still needs them: kept through it, the scan_mode net
# reached the clock muxes at 585 ps (run r36).
proc held_nets {} {
  return [get_nets {scan_en scan_en_* scan_mode scan_mode_*}]
}

# The output stages of the transmit pins are timed by the lane window and
# balanced by the aim stage. Repair had put 100 hold cells between their
# inverters and XORs that no check needed, and they made the worst setup pins
# of both lanes (run r31). The stages from the tree on keep those nets, once
# the tree stage has built the output stages.
proc keep_transmit_stages {} {
  set_dont_touch [get_nets -of_objects [get_pins {u_tx*/u_ddr_*/u_xor/A u_tx*/u_ddr_*/u_xor/B}]]
}

# The nets from the transmit registers to their inverters are kept from the
# scan links on. A repair buffer there had made one pin 27 ps later than the
# rest of its lane (run r41). The scan links themselves load these nets, so
# the stitch stage keeps them only after it has made its links.
proc keep_transmit_registers {} {
  set xor_nets [get_nets -of_objects [get_pins {u_tx*/u_ddr_*/u_xor/A u_tx*/u_ddr_*/u_xor/B}]]
  set inverters [get_cells -of_objects [get_pins -of_objects $xor_nets -filter "direction == output"]]
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $inverters -filter "direction == input"]]
}

# The receive data and frame inputs keep about 100 ps of hold at SS without
# delay, and the window was set for them at the tree stage. The SS ECO
# session had still put 205 hold cells on them while it failed to mend the
# transmit pins, which it cannot change (run r35). The stages from the tree on
# keep each such port net and the net behind its input buffer.
proc keep_receive_inputs {} {
  set port_nets [get_nets -of_objects [get_ports {rx*_data* rx*_frame*}]]
  set buffers [get_cells -of_objects [get_pins -of_objects $port_nets -filter "direction == input"] -filter "ref_name =~ BUF*"]
  set_dont_touch [concat $port_nets [get_nets -of_objects [get_pins -of_objects $buffers -filter "direction == output"]]]
}

set ::scenes {}
