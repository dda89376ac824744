# Detailed routing stage

set_thread_count $::env(THREADS)

read_db $::env(GRT_ODB)
read_guides $::env(GRT_GUIDE)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(STAGE_DIR)/violations.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1

write_db $::env(STAGE_DIR)/nqs.odb
write_def $::env(STAGE_DIR)/nqs.def
