# ECO at one corner on the extracted wires of the routed layout: setup and
# hold in both modes at SS, hold in both modes at FF

set_thread_count $::env(THREADS)

# One corner a session, as sign-off times them
set corner $::env(CORNER)
source $::env(FLOW_DIR)/scenes.tcl
open_stage $::env(ECO_ODB) $corner

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
keep_cells
keep_transmit_stages
keep_transmit_registers
keep_receive_inputs
read_modes $corner

# Slew margin at SS
# The repair reads most nets quickly, about 2% off, and it had left a net
# that sign-off read at 325 ps against the libraries' 320 ps (run r20). The SS
# session therefore repairs to a lower limit in both modes.
if {$corner eq "ss"} {
  in_each_mode {set_max_transition $::env(ECO_MAX_SLEW_SS) [current_design]}
}

# The delay cells after the forwarded-clock registers were sized at the clock
# tree stage on estimates. Here they may grow or get company.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match scan_hold* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

extract_wires route_$corner
stage_summary $::env(STAGE_DIR)/before_$corner.txt eco_$corner

if {[info exists ::env(ECO_HOLD)] && $::env(ECO_HOLD) ne ""} {
  set hold_margin $::env(HOLD_MARGIN_[string toupper $corner])
  source $::env(ECO_HOLD)
  stage_summary $::env(STAGE_DIR)/timing_$corner.txt eco_$corner
  report_design_area
  write_db $::env(STAGE_DIR)/nqs.odb
  write_def $::env(STAGE_DIR)/nqs.def
}
