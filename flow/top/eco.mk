# repair on the extracted routes, in ps, with its own stamp so that these settings redo only that stage
export ECO_ROUNDS = 3
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
# percent of each slew limit kept in hand, since sign-off read 15 pins a few ps over a limit that the flow met
export ECO_SLEW_MARGIN = 10
