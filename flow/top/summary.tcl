# slack by corner, clock tree and limits of a stage, in ps, into its reports folder
proc report_stage {stage} {
    set reports $::top/${stage}_reports
    file mkdir $reports

    report_checks -path_delay max -scenes slow -group_path_count 50 -fields {slew capacitance fanout} -digits 1 > $reports/setup.rpt
    report_checks -path_delay max -scenes slow -group_path_count 2000 -format end -digits 1 > $reports/setup_ends.rpt
    report_checks -path_delay min -scenes fast -group_path_count 50 -fields {slew capacitance fanout} -digits 1 > $reports/hold.rpt
    report_checks -path_delay min -scenes fast -group_path_count 2000 -format end -digits 1 > $reports/hold_ends.rpt
    report_checks -path_delay min -scenes slow -group_path_count 50 -fields {slew capacitance fanout} -digits 1 > $reports/hold_slow.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

    set lines {}
    foreach corner {slow fast} {
        lappend lines [format "%-5s setup worst %7.1f tns %9.1f   hold worst %7.1f tns %9.1f" $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
    with_output_to_variable clock {
        report_clock_latency -digits 1
        report_clock_skew -digits 1
        report_clock_skew -hold -digits 1
    }
    with_output_to_variable area { report_design_area }
    set handle [open $reports/limits.rpt]
    set limits [regexp -all {VIOLATED} [read $handle]]
    close $handle
    lappend lines "limit violations $limits" $area $clock
    set summary [join $lines \n]
    puts $summary
    set handle [open $reports/summary.txt w]
    puts $handle $summary
    close $handle
}

