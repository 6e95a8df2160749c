# core clock, gated in the top
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# budgets from the top floorplan
set input_budget 300
set output_budget 350

source [file join [file dirname [info script]] asq_lane_ports.sdc]
