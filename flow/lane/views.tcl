# one corner a session, because with several loaded every view takes the slow clock-to-output
set lane $env(LANE_DIR)
set corner $env(VIEW_CORNER)
foreach library $env(VIEW_LIBS) { read_liberty $library }
foreach lef $env(LANE_LEFS) { read_lef $lef }
read_db $lane/final.odb

# port budgets from the routed tree, with no driving cell on the clock port to count into every arc
read_spef $lane/final.spef
set ::clock_tree_built 1
read_sdc $lane/views/asq_lane_func.sdc
read_spef $lane/final.spef

# the top gives the clock's source latency, so the model holds the tree's own alone
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name asq_lane_$corner $lane/asq_lane_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $lane/asq_lane.lef
}
