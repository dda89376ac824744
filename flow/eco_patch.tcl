# Functional ECO from a netlist patch on a routed database
#
# scripts/eco_patch.py compares the routed netlist with the synthesized
# netlist of the patched RTL and writes the patch: the gates of the new
# netlist that the changed registers need, the register inputs that move to
# them, and the old gates that are then left without loads. We add those
# gates, move the inputs, remove the dead gates, place the new gates among
# their neighbours with every other cell locked, and route only the nets
# whose pins changed.

set_thread_count $::env(THREADS)

source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/eco_common.tcl
open_stage $::env(RELEASE_ODB) {ss ff}
define_mode_scenes func {ss ff}
read_mode_constraints func
set_propagated_clock [all_clocks]
keep_cells

set db [ord::get_db]
set block [ord::get_db_block]

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental

source $::env(ECO_PATCH)

# An instance or net of the release by its netlist name. The database keeps
# hierarchy separators and bus brackets escaped.
proc find_old {kind name} {
  set object [$::block find$kind [string map {/ \\/ [ \\[ ] \\]} $name]]
  if {$object eq "NULL"} {
    set object [$::block find$kind $name]
  }
  if {$object eq "NULL"} {
    error "eco: no [string tolower $kind] $name"
  }
  return $object
}

proc patch_net {reference} {
  regexp {^(old|new):(.*)$} $reference -> kind name
  if {$kind eq "old"} {
    return [find_old Net $name]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Names of the nets whose pins change; resolved when routing, since some of
# them go with the dead gates
set changed_names {}

# New gates
set new_cells {}
foreach entry $patch_cells {
  lassign $entry name master pins
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  lappend new_cells $cell
  foreach {pin reference} $pins {
    set net [patch_net $reference]
    [$cell findITerm $pin] connect $net
    lappend changed_names [$net getName]
  }
}
puts "eco: [llength $new_cells] cells added"

# Changed register inputs
foreach entry $patch_reconnect {
  lassign $entry name pin reference
  set iterm [[find_old Inst $name] findITerm $pin]
  set net [patch_net $reference]
  lappend changed_names [[$iterm getNet] getName] [$net getName]
  $iterm disconnect
  $iterm connect $net
}
puts "eco: [llength $patch_reconnect] register inputs moved"

# Dead gates, each after the gates that it drove
set removed 0
foreach name $patch_dead {
  set inst [find_old Inst $name]
  set outputs {}
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        error "eco: $name still drives [$net getName]"
      }
      lappend outputs $net
    } else {
      lappend changed_names [$net getName]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  incr removed
}
puts "eco: $removed cells removed"

# Placement
# Each new gate starts where the pins on its nets pull it: every net gives
# the mean place of its other pins, and the gate takes the mean over its
# nets. Gates that feed only new gates follow them, so a few rounds settle.
proc pin_place {iterm places} {
  set inst [$iterm getInst]
  if {[dict exists $places $inst]} {
    return [dict get $places $inst]
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    return {}
  }
  return [$inst getLocation]
}

set places {}
for {set round 0} {$round < 20} {incr round} {
  foreach cell $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [signal_iterms $cell] {
      set net [$iterm getNet]
      set net_x 0.0
      set net_y 0.0
      set pins 0
      foreach other [$net getITerms] {
        if {[$other getInst] eq $cell} {
          continue
        }
        set place [pin_place $other $places]
        if {$place ne {}} {
          set net_x [expr {$net_x + [lindex $place 0]}]
          set net_y [expr {$net_y + [lindex $place 1]}]
          incr pins
        }
      }
      if {$pins > 0} {
        set sum_x [expr {$sum_x + $net_x / $pins}]
        set sum_y [expr {$sum_y + $net_y / $pins}]
        incr count
      }
    }
    if {$count > 0} {
      dict set places $cell [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
foreach cell $new_cells {
  if {![dict exists $places $cell]} {
    error "eco: [$cell getName] has no placed neighbour"
  }
}

# The new logic is sized and buffered for setup at SS and for hold at FF, on
# estimated wires. Every cell and net of the release is held, so only new
# cells change and only new nets get buffers.
set repair {
  estimate_parasitics -placement
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  foreach cell $new_cells {
    unset_dont_touch [get_cells [$cell getName]]
    foreach iterm [signal_iterms $cell] {
      if {[$iterm isOutputSignal]} {
        unset_dont_touch [get_nets [[$iterm getNet] getName]]
      }
    }
  }
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
}
set new_cells [eco_place $new_cells $places $repair]
puts "eco: [llength $new_cells] cells after the repair"

# Setup through the new logic at SS, on estimated wires, and after routing
# on extracted ones. A trial stops before routing.
proc report_eco_paths {} {
  set eco_pins [get_pins -of_objects [get_cells $::env(ECO_PREFIX)_*]]
  report_checks -path_delay max -through $eco_pins -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 -scenes func_ss
  report_checks -path_delay min -through $eco_pins -group_path_count 5 -format full_clock_expanded \
    -digits 1 -scenes func_ff
}

estimate_parasitics -placement
report_eco_paths
if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL) ne ""} {
  write_db $::env(STAGE_DIR)/placed.odb
  exit
}

# Routing
set changed_nets {}
foreach name [lsort -unique $changed_names] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend changed_nets $net
  }
}
eco_route_and_write $changed_nets $new_cells
extract_wires eco
report_eco_paths
