# timing at the slow corner for setup and the fast one for hold, ideal clocks before the tree
set reports $top/reports
file mkdir $reports
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -corner slow -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 > $reports/place_setup_ends.txt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
with_output_to_variable summary {
    report_wns -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout
    report_design_area
}
puts $summary
set handle [open $reports/place_summary.txt w]
puts $handle $summary
close $handle

# congestion from a trial global route, which is not kept
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
