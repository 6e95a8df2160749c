# the router's own repair on extracted parasitics: repair, route and extract again, undoing rounds that lose
repair_routed_timing -rounds $env(ECO_ROUNDS) -setup_margin $env(ECO_SETUP_MARGIN) -hold_margin $env(ECO_HOLD_MARGIN) \
    -design_args [list -slew_margin $env(ECO_SLEW_MARGIN)] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER)]
