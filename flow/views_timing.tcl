# the model in its wrapper from the hand-off files, or the final layout with sign-off's parasitics
foreach lef $env(VIEW_LEFS) { read_lef $lef }
foreach library $env(VIEW_LIBS) { read_liberty $library }
if {$env(VIEW_TIMING) eq "model"} {
    read_verilog $env(VIEW_NETLIST)
    link_design $env(VIEW_TOP)
    read_sdc $env(VIEW_SDC)
} else {
    read_def $env(VIEW_DEF)
    read_spef $env(VIEW_SPEF)
    read_sdc $env(VIEW_SDC)

    # loads that the constraints set are timed only once the parasitics are read again
    read_spef $env(VIEW_SPEF)
}

# worst setup and hold slack through every port
# The model's budgets start at the reference's late arrival for setup and its early arrival for hold, as
# the netlist's reference pin does, so its hold slacks follow a change of latency.
# an input that nothing reads has no path, though the timer gives its pin a slack
proc unread {port} {
    if {[get_property $port direction] ne "input"} { return 0 }
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    expr {$bterm ne "NULL" && [llength [[$bterm getNet] getITerms]] == 0}
}
set ports [concat [all_inputs] [all_outputs]]
set setup {}
foreach port $ports { lappend setup [expr {[unread $port] ? "INF" : [get_property $port slack_max]}] }
set paths {-group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1}
report_checks -path_delay max -from [all_inputs] {*}$paths > $env(VIEW_OUT).setup_inputs.rpt
report_checks -path_delay max -to [all_outputs] {*}$paths > $env(VIEW_OUT).setup_outputs.rpt
if {$env(VIEW_TIMING) eq "model"} { source $env(VIEW_HOLD_LATENCY) }
set handle [open $env(VIEW_OUT).tmp w]
puts $handle port,direction,setup,hold
foreach port $ports slack $setup {
    set hold [expr {[unread $port] ? "INF" : [get_property $port slack_min]}]
    puts $handle [join [list [get_full_name $port] [get_property $port direction] $slack $hold] ,]
}
close $handle
report_checks -path_delay min -from [all_inputs] {*}$paths > $env(VIEW_OUT).hold_inputs.rpt
report_checks -path_delay min -to [all_outputs] {*}$paths > $env(VIEW_OUT).hold_outputs.rpt
file rename -force $env(VIEW_OUT).tmp $env(VIEW_OUT)
