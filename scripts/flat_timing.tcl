set out $env(FLAT_OUT)
file mkdir $out

# both levels as netlists, so that each lane is a module and not a Liberty cell
foreach lef $env(FLAT_LEFS) { read_lef $lef }
foreach library $env(FLAT_LIBS) { read_liberty $library }
read_verilog $env(FLAT_TOP_NETLIST)
read_verilog $env(FLAT_LANE_NETLIST)
link_design -hier asq_top

# the hierarchical link renames every copy after the first to asq_lane_INSTANCE
set lanes {}
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical] && [string match asq_lane* [get_property $cell ref_name]]} {
        lappend lanes [get_full_name $cell]
    }
}
if {![llength $lanes]} { error "no lane instance in $env(FLAT_TOP_NETLIST)" }
puts "lanes: $lanes"

# the top's nets, then each lane copy from the lane's own extraction
proc read_parasitics {} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach lane $::lanes { read_spef -path $lane $::env(FLAT_LANE_SPEF) }
}
read_parasitics

# port budgets count from the registers that the top's own session chose, not from a mean that
# the lanes' registers would move
set clock_tree_built 1
source $out/reference.tcl
source $env(FLAT_SDC)
dict for {clock name} $::port_reference {
    if {[llength [get_pins $name]] != 1} { error "reference register $name of $clock is not one pin here" }
}
set_propagated_clock [all_clocks]

# on-chip variation and uncertainty, whatever the mode's constraints set
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_clock_uncertainty -setup $env(FLAT_SETUP_UNCERTAINTY) [all_clocks]
set_clock_uncertainty -hold $env(FLAT_HOLD_UNCERTAINTY) [all_clocks]

# The SRAM views are typical only and get twice the derate. The top's constraints name only
# its own SRAMs, so the lane's value banks are added here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# loads that the constraints set are timed only once the parasitics are read again
read_parasitics

# parasitics on every driver with a load
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set handle [open $out/annotation.rpt w]
puts $handle $annotation
close $handle
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
    error "no count of partly annotated drivers in $out/annotation.rpt"
}
if {$partial} { error "$partial drivers have part of their parasitics, see $out/annotation.rpt" }
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    set net [get_nets -of_objects [expr {[string match */* $name] ? [get_pins $name] : [get_ports $name]}]]
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    if {$loads} { error "$name drives $loads pins and has no parasitics, see $out/annotation.rpt" }
}

# worst paths and every failing end
set paths {-group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} -digits 1}
report_checks -path_delay max {*}$paths > $out/setup.rpt
report_checks -path_delay min {*}$paths > $out/hold.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 10000 -sort_by_slack -format end -digits 1 > $out/setup_ends.rpt
report_checks -path_delay min -slack_max 0 -group_path_count 10000 -sort_by_slack -format end -digits 1 > $out/hold_ends.rpt

# figures in ps, read by the summary
set figures [open $out/figures.tmp w]
foreach {check side} {setup max hold min} {
    set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} { error "no $check path" }
    puts $figures "${check}_wns [format %.1f [sta::worst_slack -$side]]"
    puts $figures "${check}_tns [format %.1f [sta::total_negative_slack -$side]]"
    puts $figures "${check}_endpoint [get_full_name [get_property $worst endpoint]]"
}

# the same between registers alone, whose slack leaves out the ports' reference
set registers [all_registers -edge_triggered]
foreach {check side} {setup max hold min} {
    set worst [lindex [find_timing_paths -from $registers -to $registers -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} { error "no $check path between registers" }
    puts $figures "${check}_internal_wns [format %.1f [get_property $worst slack]]"
}
report_checks -from $registers -to $registers -path_delay max {*}$paths > $out/setup_internal.rpt

# the same for port paths alone, against the budgets of the interface
foreach {check side} {setup max hold min} {
    set worst {}
    foreach direction {-from -to} ports [list [all_inputs] [all_outputs]] {
        set path [lindex [find_timing_paths $direction $ports -path_delay $side -group_path_count 1 -sort_by_slack] 0]
        if {$path ne "" && ($worst eq "" || [get_property $path slack] < $worst)} { set worst [get_property $path slack] }
    }
    if {$worst eq ""} { error "no $check path at a port" }
    puts $figures "${check}_port_wns [format %.1f $worst]"
}
report_checks -from [all_inputs] -path_delay max {*}$paths > $out/setup_inputs.rpt
report_checks -to [all_outputs] -path_delay max {*}$paths > $out/setup_outputs.rpt
report_checks -from [all_inputs] -path_delay min {*}$paths > $out/hold_inputs.rpt
report_checks -to [all_outputs] -path_delay min {*}$paths > $out/hold_outputs.rpt

# the core clock's mean arrival over every register, the lanes' included
puts $figures "clock_mean_arrival [format %.1f [mean_clock_arrival clk]]"
puts $figures "reference_clk [dict get $::port_reference clk]"
close $figures
file rename -force $out/figures.tmp $out/figures.txt
