source flow/top/read.tcl
source flow/top/summary.tcl
read_db $top/cts.odb
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) -clock $env(MIN_CLOCK_LAYER)-$env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set reports $top/route_reports
file mkdir $reports

# global route, which must not overflow
set_global_routing_layer_adjustment $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) $env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# the port budgets' reference register is picked when the constraints are read, so they are read again on
# the routes' parasitics, as sign-off reads them on its own
read_constraints
estimate_parasitics -global_routing
report_stage global_route

# repair on the global routes, then the moved cells routed again
# setup repair keeps the hold cells of the tree stage, or hold repair has to put most of them back
repair_design
repair_timing -setup -setup_margin $env(SETUP_MARGIN) -skip_buffer_removal
unset_dont_use $env(HOLD_CELLS)
repair_timing -hold -hold_margin $env(ROUTE_HOLD_MARGIN)
set_dont_use $env(HOLD_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement
estimate_parasitics -global_routing
report_stage global_route_repaired

# every row filled before detailed routing, so that the router sees the fill
filler_placement $env(FILL_CELLS)
global_connect
check_placement

detailed_route -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER) \
    -output_drc $reports/drc.rpt -verbose 1
# a finishing pass of the router, where the tools give one, mends the markers that remain
if {[info exists env(ROUTE_FINISH_HOOK)]} { source $env(ROUTE_FINISH_HOOK) }
check_antennas -report_file $reports/antenna.rpt

# the database and DEF are written before extraction, which drops the router's patches
write_db $top/routed.odb
write_def $top/routed.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $top/routed.v

# extraction refuses a layout with shorts, which the router's report then names
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top/routed.spef
read_spef $top/routed.spef
report_stage routed
