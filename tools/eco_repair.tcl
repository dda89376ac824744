# Repair of the routed layout, each round routed and extracted again and
# undone if it loses

set route_args [list -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1]]
set extract_args [list -ext_model_file $::env(RCX_RULES)]

# Clock trees evened out to the skew limit on their routed wires
repair_clock_tree -max_skew $::env(CLOCK_SKEW_LIMIT) -route_args $route_args -extract_args $extract_args

# Timing, slew and capacitance, without hold
# This session has both corners loaded, and hold repair here had put 201
# cells on the receive inputs that no check at one corner needs (run r34).
# Hold is repaired only by the one-corner sessions that follow
# (tools/eco_hold.tcl), each against its own corner, as sign-off times it.
repair_routed_timing -extract_args $extract_args -setup_margin $::env(SETUP_MARGIN) \
  -skip_hold -route_args $route_args
