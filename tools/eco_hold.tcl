# Repair at one corner of the routed layout, routed and extracted again.
# Sourced by the one-corner ECO session, which sets hold_margin.

set route_args [list -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1]]
set extract_args [list -ext_model_file $::env(RCX_RULES)]

repair_routed_timing -extract_args $extract_args -setup_margin $::env(SETUP_MARGIN) \
  -hold_margin $hold_margin -route_args $route_args
