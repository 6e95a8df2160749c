# scan shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# every scan flop shifts in this mode
set_case_analysis 1 [get_ports scan_en]

# tester budgets
set input_budget 3000
set output_budget 3000

source [file join [file dirname [info script]] asq_lane_ports.sdc]
