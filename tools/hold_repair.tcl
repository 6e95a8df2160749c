# the router's hold repair on global routes, at the ends that miss the margin alone
repair_timing -hold -hold_margin $env(HOLD_MARGIN) -hold_missed_only
