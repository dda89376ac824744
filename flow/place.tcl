# Placement stage

read_db $::env(SCAN_ODB)
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
source $::env(FLOW_DIR)/rc.tcl
source $::env(FLOW_DIR)/checks.tcl
read_sdc_checked $::env(FUNC_SDC)

set block [ord::get_db_block]
set core [$block getCoreArea]

# Macros: fixed, unrotated, inside the core and clear of each other
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "macro $name is turned ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "place: [llength $macros] macros fixed, unrotated and apart"

# Supplies: every supply pin on its net, and both nets in one piece
set open_supplies 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set kind [[$term getMTerm] getSigType]
    if {$kind in {POWER GROUND} && [$term getNet] eq "NULL"} {
      puts "place: [$inst getName]/[[$term getMTerm] getName] has no supply net"
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins are unconnected"
}

# Placement settings
set_dont_use $::env(PLACE_DONT_USE)
foreach pattern $::env(PLACE_DONT_TOUCH) {
  set cells [get_cells $pattern]
  if {[llength $cells] == 0} {
    error "no cell matches $pattern"
  }
  set_dont_touch $cells
}
foreach pattern $::env(PLACE_DONT_TOUCH_NETS) {
  set pins [get_pins $pattern]
  if {[llength $pins] == 0} {
    error "no pin matches $pattern"
  }
  set_dont_touch [get_nets -of_objects $pins]
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)

# Port buffers
# The transmit pins are driven by the BUFx6f of their DDR stage, which must
# stay the last cell before the pin, so those nets get no second buffer.
set lane_nets {}
foreach port [get_ports {tx*_data* tx*_frame* tx*_clk}] {
  lappend lane_nets [get_nets -of_objects $port]
}
set_dont_touch $lane_nets
buffer_ports
unset_dont_touch $lane_nets

# buffer_ports passes over inputs under case analysis (scan_en, scan_mode)
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  regsub -all {\W} $name _ stem
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
    -buffer_name ${stem}_buffer -net_name ${stem}_buffered
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# The channel blockages have done their work once the logic is spread. The
# legalizer treats a partial blockage as a full one, so they become soft and
# let repair and hold buffers into the channels.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setMaxDensity 0
    $blockage setSoft
  }
}

source $::env(FLOW_DIR)/held_nets.tcl

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_design_area
write_db $::env(STAGE_DIR)/nqs.odb
write_def $::env(STAGE_DIR)/nqs.def
write_verilog -remove_cells $::env(TAP_CELL) $::env(STAGE_DIR)/nqs.v
