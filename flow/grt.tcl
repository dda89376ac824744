# Global routing stage

set_thread_count $::env(THREADS)

source $::env(FLOW_DIR)/scenes.tcl
read_corner_libraries
read_db $::env(CTS_ODB)
source $::env(FLOW_DIR)/rc.tcl
source $::env(FLOW_DIR)/stage_report.tcl

# Scenes first: the port budgets are read against the mean clock arrival of
# each mode's own scenes.
set ::clock_tree_built 1
estimate_parasitics -placement
define_mode_scenes func
define_mode_scenes shift
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
propagate_clocks

keep_cells

# Routing resources
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(M2_ADJUSTMENT)

global_route -congestion_iterations 50 -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_summary $::env(STAGE_DIR)/before_repair.txt grt

# Repair on global-route parasitics
# The cells that repair adds or resizes are legalized and their nets routed
# again, without touching the rest of the global routes.
global_route -start_incremental
repair_design
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
stage_summary $::env(STAGE_DIR)/timing.txt grt
report_design_area

write_db $::env(STAGE_DIR)/nqs.odb
write_guides $::env(STAGE_DIR)/nqs.guide
write_def $::env(STAGE_DIR)/nqs.def
