# repair on the extracted routes, in ps, with its own stamp so that these settings redo only that stage
export ECO_ROUNDS = 3
export ECO_SETUP_MARGIN = 22
export ECO_HOLD_MARGIN = 12
# a hold cell of the tree step is taken out of the routed layout where its paths keep this much hold slack
# at both corners without it: the repair's 12 ps and 5 ps for the routes that change
export HOLD_TRIM_SLACK = 17
# percent of each slew limit kept in hand where the repair of limits runs, and the tighter limit that makes it run
export ECO_SLEW_MARGIN = 10
export ECO_MAX_SLEW = 290
