# ECO stage: repair on the extracted parasitics of the routed layout

set_thread_count $::env(THREADS)

source $::env(FLOW_DIR)/scenes.tcl
read_corner_libraries
read_db $::env(ROUTE_ODB)
source $::env(FLOW_DIR)/rc.tcl
source $::env(FLOW_DIR)/stage_report.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
keep_cells

# Scenes first, as in the global routing stage
set ::clock_tree_built 1
estimate_parasitics -placement
define_mode_scenes func
define_mode_scenes shift
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
propagate_clocks

# The platform's rules hold one process corner, which every scene reads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/route.spef
read_spef $::env(STAGE_DIR)/route.spef
stage_summary $::env(STAGE_DIR)/before_eco.txt route

# Repair rounds, each routed and extracted again
source $::env(ECO_REPAIR)

stage_summary $::env(STAGE_DIR)/timing.txt eco
report_design_area

write_db $::env(STAGE_DIR)/nqs.odb
write_def $::env(STAGE_DIR)/nqs.def
