# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# configuration ring clock, asynchronous to clk
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers are in use in functional mode
set_case_analysis 0 [get_ports test_mode]
set reset_synchronized 1
# the lanes are powered and not isolated
set_case_analysis 0 [get_ports lane_iso_en]

# interface budgets
set producer_budget 380
set consumer_budget 420
set axi_budget 500
set neighbor_budget 470
set ring_budget 3200
set test_budget 500

source [file join [file dirname [info script]] asq_top_ports.sdc]

# The lane chains run from scan_in[15:0] to scan_out[15:0] across the west band, and for lanes 2
# and 3 across the western lane column too, so their wires take more than the test budget leaves.
# The ports and the scan input of each chain's first flop carry data only while scan_en is 1, and
# this mode holds it at 0, so setup on these paths is false here. Hold stays timed, and shift times
# them at the shift clock.
set_false_path -setup -from [get_ports $lane_scan_in]
set_false_path -setup -to [get_ports $lane_scan_out]
