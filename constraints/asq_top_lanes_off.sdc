# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# configuration ring clock, asynchronous to clk
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan shift is off with the lanes off
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers are in use with the lanes off
set_case_analysis 0 [get_ports test_mode]
set reset_synchronized 1
# the lane outputs are clamped in this mode
set_case_analysis 1 [get_ports lane_iso_en]

# The lane clock gates are held shut, because the lanes are unpowered in this mode and
# their clock stops once the synchronized isolation and lane reset are both asserted.
set_case_analysis 0 [get_pins {g_lane_clock*u_gate.u_icg/ENA}]

# interface budgets
set producer_budget 380
set consumer_budget 420
set axi_budget 500
set neighbor_budget 470
set ring_budget 3200
set test_budget 500

source [file join [file dirname [info script]] asq_top_ports.sdc]
