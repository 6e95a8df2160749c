set reports $lane/place_reports
file mkdir $reports

# timing at placement, ideal clocks, setup at the slow corner
estimate_parasitics -placement
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
if {[string match *unconstrained* $unconstrained]} {
    puts $unconstrained
    error "unconstrained endpoints after placement"
}
report_checks -path_delay max -corner slow -group_path_count 50 -fields {slew capacitance fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay max -corner slow -group_path_count 2000 -format end -digits 1 > $reports/setup_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/hold.rpt
with_output_to_variable summary {
    report_wns -digits 1
    report_tns -digits 1
    report_wns -min -digits 1
    report_tns -min -digits 1
    report_design_area
}
puts $summary
set handle [open $reports/summary.txt w]
puts $handle $summary
close $handle

# congestion of a trial route on a legalized copy, which is not saved
detailed_placement
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
