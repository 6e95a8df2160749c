# the model in its wrapper from the hand-off files, or the final layout with sign-off's parasitics
foreach lef $env(VIEW_LEFS) { read_lef $lef }
foreach library $env(VIEW_LIBS) { read_liberty $library }
if {$env(VIEW_TIMING) eq "model"} {
    read_verilog $env(VIEW_NETLIST)
    link_design $env(VIEW_TOP)
    read_sdc $env(VIEW_SDC)
} else {
    read_def $env(VIEW_DEF)
    set spef $env(VIEW_SPEF)
    with_output_to_variable spef_log { read_spef $::spef }
    puts -nonewline $spef_log
    if {[regexp {\[WARNING STA-\d+\][^\n]*} $spef_log warning]} { error "$spef does not fit $env(VIEW_DEF): $warning" }
    read_sdc $env(VIEW_SDC)

    # loads that the constraints set are timed only once the parasitics are read again
    read_spef $spef

    # parasitics on every driver with a load
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} { error "no count of partly annotated drivers" }
    if {$partial} { error "$spef annotates $partial drivers of $env(VIEW_DEF) in part" }
    set block [ord::get_db_block]
    foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
        if {[string first / $name] < 0} {
            set net [get_nets -quiet $name]
        } else {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        }
        if {$net in {"" NULL}} { continue }
        set connected [$block findNet [get_full_name $net]]
        if {$connected ne "NULL" && [llength [$connected getITerms]] + [llength [$connected getBTerms]] > 1} {
            error "net [get_full_name $net] of $env(VIEW_DEF) has a load and no parasitics in $spef"
        }
    }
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
