# ECO stage: repair on the extracted parasitics of the routed layout

set_thread_count $::env(THREADS)

foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
set fast_cells [lrange $::env(LIBS_FF) 0 end-[llength $::env(MACRO_LIBS)]]
foreach lib $fast_cells {
  read_liberty $lib
}

read_db $::env(ROUTE_ODB)
source $::env(FLOW_DIR)/rc.tcl
source $::env(FLOW_DIR)/stage_report.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(PLACE_DONT_USE)
foreach pattern $::env(PLACE_DONT_TOUCH) {
  set_dont_touch [get_cells $pattern]
}

# Scenes first, as in the global routing stage
set ::clock_tree_built 1
estimate_parasitics -placement
foreach mode {func shift} {
  set_mode $mode
  define_scene ${mode}_ss -mode $mode -liberty $::env(LIBS_SS)
  define_scene ${mode}_ff -mode $mode -liberty [concat $fast_cells $::env(MACRO_LIBS)]
}
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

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
