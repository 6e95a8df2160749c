# repair on the extracted routes, in ps, with its own stamp so that these settings redo only that stage
export ECO_ROUNDS = 3
# Sign-off counts the port budgets from the register nearest its own mean arrival, one on the producer
# path's shared leaf about 17 ps later at SS than the one that this session picks, so input paths read
# 7 to 8 ps less there than here.
export ECO_SETUP_MARGIN = 30
export ECO_HOLD_MARGIN = 12
# a hold cell of the tree step is taken out of the routed layout where its paths keep this much hold slack
# at both corners without it: the repair's 12 ps and 5 ps for the routes that change
export HOLD_TRIM_SLACK = 17
# percent of each slew limit kept in hand where the repair of limits runs, and the tighter limit that makes it run
export ECO_SLEW_MARGIN = 10
export ECO_MAX_SLEW = 290
