# the model in its wrapper from the hand-off files, or the final layout with sign-off's parasitics
if {$env(VIEW_TIMING) eq "model"} {
    foreach lef $env(VIEW_LEFS) { read_lef $lef }
    foreach library $env(VIEW_LIBS) { read_liberty $library }
    read_verilog $env(VIEW_NETLIST)
    link_design $env(VIEW_TOP)
    read_sdc $env(VIEW_SDC)
} else {
    foreach library $env(VIEW_LIBS) { read_liberty $library }
    read_db $env(VIEW_DB)
    read_spef $env(VIEW_SPEF)
    read_sdc $env(VIEW_SDC)

    # loads that the constraints set are timed only once the parasitics are read again
    read_spef $env(VIEW_SPEF)
}

# worst setup and hold slack through every port
set handle [open $env(VIEW_OUT).tmp w]
puts $handle port,direction,setup,hold
foreach port [concat [all_inputs] [all_outputs]] {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    puts $handle [join [list [get_full_name $port] [get_property $port direction] $setup $hold] ,]
}
close $handle
file rename -force $env(VIEW_OUT).tmp $env(VIEW_OUT)

# the worst paths through the ports, for the record
set paths {-group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1}
report_checks -path_delay max -from [all_inputs] {*}$paths > $env(VIEW_OUT).setup_inputs.rpt
report_checks -path_delay max -to [all_outputs] {*}$paths > $env(VIEW_OUT).setup_outputs.rpt
report_checks -path_delay min -from [all_inputs] {*}$paths > $env(VIEW_OUT).hold_inputs.rpt
report_checks -path_delay min -to [all_outputs] {*}$paths > $env(VIEW_OUT).hold_outputs.rpt
