# Tool settings of the lane level.

# the router's hold repair on global routes and its repair on extracted routes, sourced by the lane's routing step
export ROUTE_HOLD_HOOK := tools/hold_repair.tcl
export ROUTED_REPAIR_HOOK := tools/routed_repair.tcl
