# Global routing stage

set_thread_count $::env(THREADS)

source $::env(FLOW_DIR)/scenes.tcl
open_stage $::env(CTS_ODB) {ss ff}

# Scenes first: the port budgets are read against the mean clock arrival of
# each mode's own scenes.
read_modes {ss ff}

keep_cells
keep_transmit_stages
keep_transmit_registers
keep_receive_inputs

# Routing resources
# Every write-data row crosses the macro row on its way east, about a
# thousand wires past each macro, and M6 is the only horizontal layer over a
# macro. No cell has a pin above M2, so M6 keeps a smaller reserve than the
# layers below it. With none, detailed routing failed over u_bank0 (run r33).
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(M2_ADJUSTMENT)
set_global_routing_layer_adjustment M6 $::env(M6_ADJUSTMENT)

global_route -congestion_iterations 50 -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_summary $::env(STAGE_DIR)/before_repair.txt grt

# Repair on global-route parasitics
# The cells that repair adds or resizes are legalized and their nets routed
# again, without touching the rest of the global routes.
global_route -start_incremental
repair_design
source $::env(FLOW_DIR)/shift_align.tcl
set_dont_touch [held_nets]
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
unset_dont_touch [held_nets]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
stage_summary $::env(STAGE_DIR)/timing.txt grt
report_design_area

write_db $::env(STAGE_DIR)/nqs.odb
write_guides $::env(STAGE_DIR)/nqs.guide
write_def $::env(STAGE_DIR)/nqs.def
