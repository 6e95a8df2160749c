# the router's own repair on extracted parasitics: repair, route and extract again, undoing rounds that lose
# Hold is repaired where an end misses the margin only. By default the repair also pads ends that already
# meet it, which took about 1,500 cells at the top and brought back most of those that the trim took out.
repair_routed_timing -rounds $env(ECO_ROUNDS) -setup_margin $env(ECO_SETUP_MARGIN) -hold_margin $env(ECO_HOLD_MARGIN) \
    -hold_args [list -hold_missed_only] \
    -design_args [list -slew_margin $env(ECO_SLEW_MARGIN)] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER)]
