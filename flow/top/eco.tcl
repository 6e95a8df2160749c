source flow/top/read.tcl
source flow/top/summary.tcl
source flow/hold_trim.tcl
read_db $top/routed.odb
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) -clock $env(MIN_CLOCK_LAYER)-$env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
foreach corner {slow fast} { read_spef -corner $corner $top/routed.spef }

# The port budgets count from the register nearest the mean clock arrival, picked when the constraints
# are read. Read before the parasitics, they took one 17 ps earlier at SS than sign-off's, so they are
# read again on the extracted routes, and the parasitics after them, as sign-off does.
read_constraints
foreach corner {slow fast} { read_spef -corner $corner $top/routed.spef }
puts "port budgets count from [get_full_name [lindex $::core [expr {[lsearch -exact $::core -reference_pin] + 1}]]]"

# hold cells of the tree step that the extracted routes show to be more than needed
trim_routed_hold_cells $env(HOLD_TRIM_SLACK) \
    [list -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER)] \
    [list -ext_model_file $platform/rcx_patterns.rules] $top/trimmed.spef

# sign-off read slews up to 5% over the flow's own reading of the same pins, so the repair works to a
# tighter limit than the cells' 320 ps
set_max_transition $env(ECO_MAX_SLEW) [current_design]

# the clamp enable tree is constant in the functional mode, so the repair would leave its slews alone,
# which sign-off judges in every mode; its paths stay untimed here as they are in that mode
unset_case_analysis [get_ports lane_iso_en]
set_false_path -from [get_ports lane_iso_en]

# repair on the extracted routes, with the kit's delay cells free for hold, by the router's own repair
# where the tools give one; without it the routed layout stands as it is
unset_dont_use $env(HOLD_CELLS)
if {[info exists env(ECO_REPAIR_HOOK)]} { source $env(ECO_REPAIR_HOOK) }
set_dont_use $env(HOLD_CELLS)
if {[info exists env(ROUTE_FINISH_HOOK)]} { source $env(ROUTE_FINISH_HOOK) }

# fill again where the repair took it out, then the supplies of new cells
filler_placement $env(FILL_CELLS)
global_connect
check_placement

write_db $top/final.odb
write_def $top/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $top/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top/final.spef
read_spef $top/final.spef
report_stage final
