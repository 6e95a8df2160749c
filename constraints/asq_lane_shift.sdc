# scan shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is left free in this mode, which times both the shift and the capture path of every scan flop.
# Held at 1, it leaves only the conditional fall arc of each ICG to the timer, and every register behind a
# clock gate would lose its clock.

# tester budgets
set input_budget 3000
set output_budget 3000

source [file join [file dirname [info script]] asq_lane_ports.sdc]
