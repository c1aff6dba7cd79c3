# ROUTES OF CHOSEN NETS
# The router keeps a net to a range of layers, or near a length, with its own set_net_routing.
proc route_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

proc route_within {length nets} {
  set_net_routing -max_length $length $nets
}

# REPAIR ON THE ROUTED DATABASE
# The router's repair_routed_timing extracts, repairs, routes the touched nets again and keeps a
# round only if it gains. Its hold repair may otherwise turn a long wire's buffer into a delay
# cell, which then drives the whole wire, so hold cells are only added (-skip_size_down).
proc repair_on_routes {rules hold_margin route_options} {
  repair_routed_timing \
    -extract_args [list -ext_model_file $rules] \
    -setup_margin 0 -hold_margin $hold_margin \
    -hold_args [list -skip_size_down] \
    -route_args $route_options
}
