# scan shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan_en is left free in this mode, which times both the shift and the capture path of every scan flop.
# Held at 1, it leaves only the conditional fall arc of each ICG to the timer, and every register behind a
# clock gate would lose its clock.

# the reset synchronizers are bypassed during shift
set_case_analysis 1 [get_ports test_mode]
set reset_synchronized 0

# tester budgets
set producer_budget 3000
set consumer_budget 3000
set axi_budget 3000
set neighbor_budget 3000
set ring_budget 3000
set test_budget 3000

source [file join [file dirname [info script]] asq_top_ports.sdc]
