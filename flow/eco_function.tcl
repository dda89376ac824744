# Functional ECO on the routed database of release 1.2: the crossbar's bank
# write no longer waits a cycle behind a held enqueue event.
#
# The patched RTL changes one term, the write enable of each bank output
# register: (!enq | !hold) becomes (!enq | !(hold & !drain)), where drain is
# the scheduler taking the held event in that cycle. In the netlist we find,
# for each bank, the gates that read the hold register on behalf of that term
# (they also read the bank's output register valid), and feed them
# stay = hold & !drain instead. The hold register's own next state, which
# synthesis had built on the old term, is rebuilt as load | stay. Every
# other cell, place and wire of the release stays as it is, apart from the
# fillers under the new cells and the wires of the nets whose pins changed.

set_thread_count $::env(THREADS)

source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/eco_common.tcl
open_stage $::env(RELEASE_ODB) ss

set db [ord::get_db]
set block [ord::get_db_block]

# The router follows every edit from here and routes the nets that they
# touched when the session of edits ends.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_inverter {inst} {
  return [string match INV* [master_name $inst]]
}

proc is_buffer {inst} {
  return [expr {[string match BUF* [master_name $inst]] || [string match HB* [master_name $inst]]}]
}

# Register instance by its RTL name, whatever suffix synthesis gave it. The
# database keeps the hierarchy separators and bus brackets escaped.
proc register {name} {
  set prefix "[string map {/ \\/ [ \\[ ] \\]} $name]\$"
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: expected one register $name, found [llength $found]"
  }
  return [lindex $found 0]
}

# The register (and its polarity, 1 for the inverted output) behind a net,
# through inverters and buffers
proc source_of {net} {
  set polarity 0
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list $net $polarity]
    }
    set inst [$driver getInst]
    if {[is_inverter $inst]} {
      set polarity [expr {!$polarity}]
    } elseif {![is_buffer $inst]} {
      if {[[$driver getMTerm] getName] eq "QN"} {
        set polarity [expr {!$polarity}]
      }
      return [list $inst $polarity]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Input pins that a register output reaches through inverters and buffers,
# each with the polarity of the register's value there (1: inverted)
proc reached_pins {net polarity} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_inverter $inst]} {
      lappend pins {*}[reached_pins [output_net $inst] [expr {!$polarity}]]
    } elseif {[is_buffer $inst]} {
      lappend pins {*}[reached_pins [output_net $inst] $polarity]
    } else {
      lappend pins [list $iterm $polarity]
    }
  }
  return $pins
}

# Registers that a cell's other inputs come from
proc input_sources {inst skip} {
  set sources {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || $iterm eq $skip || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend sources [lindex [source_of [$iterm getNet]] 0]
  }
  return $sources
}

set new_cells {}

proc new_cell {master name} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lappend ::new_cells $cell
  return $cell
}

proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set changed_nets {}

proc move_pin {iterm net} {
  lappend ::changed_nets [$iterm getNet] $net
  puts "eco: [pin_name $iterm] from [[$iterm getNet] getName] to [$net getName]"
  $iterm disconnect
  $iterm connect $net
}

# Each bank's hold register
set reset_sync [register u_clocks/u_core_rst_sync/stage2_q]

for {set bank 0} {$bank < 4} {incr bank} {
  set hold [register "u_xbar/hold_valid_q\[$bank\]"]
  set bank_valid [register "u_xbar/bank_valid_q\[$bank\]"]
  set bank_enq [register "u_xbar/bank_enq_valid_q\[$bank\]"]
  set hold_qn [[$hold findITerm QN] getNet]

  # Next state of the hold register: load | stay, or (hold | load) & not-picked
  set next_gate [[driver_of [[$hold findITerm D] getNet]] getInst]
  set load_pin NULL
  set reset_pin NULL
  set hold_pin NULL
  set other_pins {}
  foreach iterm [$next_gate getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [source_of [$iterm getNet]] source polarity
    if {$source eq $hold && $polarity == 0} {
      set hold_pin $iterm
    } elseif {$source ne "NULL" && [string match AND2* [master_name $source]] && $bank_enq in [input_sources $source NULL]} {
      set load_pin $iterm
    } elseif {$reset_sync in [input_sources $source NULL]} {
      set reset_pin $iterm
    } else {
      lappend other_pins $iterm
    }
  }
  if {$load_pin eq "NULL" || $reset_pin eq "NULL" || [llength $other_pins] != 1} {
    error "eco: bank $bank, next state [$next_gate getName] ([master_name $next_gate]) is not of a known form"
  }
  set other_pin [lindex $other_pins 0]

  # The new cells are SLVT: the stay term now passes through the pick logic,
  # which the old write enable did not wait for.
  if {$hold_pin ne "NULL"} {
    # (hold | load) & not_picked & not_reset: stay = hold & not_picked, and the
    # not-picked input takes the reset term a second time
    set stay_gate [new_cell AND2x2_ASAP7_75t_SL eco_bank${bank}_stay_and]
    set stay [new_net eco_bank${bank}_stay]
    [$stay_gate findITerm A] connect [$hold_pin getNet]
    [$stay_gate findITerm B] connect [$other_pin getNet]
    [$stay_gate findITerm Y] connect $stay
    set stay_n_gate [new_cell NAND2x2_ASAP7_75t_SL eco_bank${bank}_stay_nand]
    set stay_n [new_net eco_bank${bank}_stay_n]
    [$stay_n_gate findITerm A] connect [$hold_pin getNet]
    [$stay_n_gate findITerm B] connect [$other_pin getNet]
    [$stay_n_gate findITerm Y] connect $stay_n
    lappend changed_nets [$hold_pin getNet] [$other_pin getNet]
    move_pin $hold_pin $stay
    move_pin $other_pin [$reset_pin getNet]
  } else {
    # (stay | load) & not_reset already, with stay built from the hold register
    set stay [$other_pin getNet]
    lassign [source_of $stay] source polarity
    if {$hold ni [input_sources $source NULL]} {
      error "eco: bank $bank, [$next_gate getName] has no stay term"
    }
    set stay_inverter [new_cell INVx2_ASAP7_75t_SL eco_bank${bank}_stay_inv]
    set stay_n [new_net eco_bank${bank}_stay_n]
    [$stay_inverter findITerm A] connect $stay
    [$stay_inverter findITerm Y] connect $stay_n
    lappend changed_nets $stay
  }

  # The write-enable term: every gate that reads the hold register together
  # with the bank's output register valid
  set moved 0
  foreach entry [reached_pins $hold_qn 1] {
    lassign $entry iterm polarity
    set gate [$iterm getInst]
    if {$gate eq $next_gate || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    if {$bank_valid ni [input_sources $gate $iterm]} {
      continue
    }
    move_pin $iterm [expr {$polarity ? $stay_n : $stay}]
    incr moved
  }
  if {$moved == 0} {
    error "eco: bank $bank, no gate of the write-enable term found"
  }
  puts "eco: bank $bank, $moved pins of the write-enable term moved to stay"
}

# Placement of the new cells, each at the middle of the pins that it drives
set targets {}
foreach cell $new_cells {
  set xs {}
  set ys {}
  foreach iterm [[output_net $cell] getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] in $new_cells} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
  set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
  dict set targets $cell [list $x $y]
}
eco_place $new_cells $targets

# Routing of the nets whose pins changed, and the stage's files
eco_route_and_write $changed_nets $new_cells
