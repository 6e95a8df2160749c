source flow/lane/read.tcl
source flow/lane/scan.tcl
source flow/lane/summary.tcl
read_db $lane/cts.odb
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) -clock $env(MIN_CLOCK_LAYER)-$env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set reports $lane/route_reports
file mkdir $reports

# global route, which must not overflow
set_global_routing_layer_adjustment $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) $env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# repair on the global routes, then the moved cells routed again
repair_design
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
# hold at the ends that miss the margin alone, as at the top, since padding the rest took 436 cells
if {[info exists env(ROUTE_HOLD_HOOK)]} {
    source $env(ROUTE_HOLD_HOOK)
} else {
    repair_timing -hold -hold_margin $env(HOLD_MARGIN)
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
report_stage global_route_repaired

# every row filled before detailed routing, so that the router sees the fill
filler_placement $env(FILL_CELLS)
global_connect
check_placement

detailed_route -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER) \
    -output_drc $reports/drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

# hold on the extracted routes, again only at the ends that miss, by the router's own repair where the tools
# give one, since an end mended on the global routes can lose its margin in detailed routing
if {[info exists env(ROUTED_REPAIR_HOOK)]} {
    source $env(ROUTED_REPAIR_HOOK)
    filler_placement $env(FILL_CELLS)
    global_connect
    check_placement
}
check_scan_chains $block $env(SCAN_CHAINS)

# the database and DEF are written before extraction, which drops the router's patches
write_db $lane/final.odb
write_def $lane/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $lane/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $lane/final.spef
read_spef $lane/final.spef
report_stage final
