# the router's repair on the lane's extracted routes: hold at the ends that miss the margin alone, routed and
# extracted again, keeping only the rounds that gain
repair_routed_timing -rounds $env(ECO_ROUNDS) -setup_margin $env(SETUP_MARGIN) -hold_margin $env(ECO_HOLD_MARGIN) \
    -hold_args [list -hold_missed_only] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER)]
