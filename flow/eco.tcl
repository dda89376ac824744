# ECO stage: repair on the extracted parasitics of the routed layout

set_thread_count $::env(THREADS)

source $::env(FLOW_DIR)/scenes.tcl
open_stage $::env(ROUTE_ODB) {ss ff}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
keep_cells
keep_transmit_stages
keep_transmit_registers
keep_receive_inputs

# Scenes first, as in the global routing stage
read_modes {ss ff}

# The platform's rules hold one process corner, which every scene reads
extract_wires route
stage_summary $::env(STAGE_DIR)/before_eco.txt route

# Repair rounds, each routed and extracted again
source $::env(ECO_REPAIR)

stage_summary $::env(STAGE_DIR)/timing.txt eco
report_design_area

write_db $::env(STAGE_DIR)/nqs.odb
write_def $::env(STAGE_DIR)/nqs.def
