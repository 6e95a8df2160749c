# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# A flat session of both levels would also average the lanes' registers into the mean, so it
# names the reference registers that the top's own session chose, with the lanes as blocks.
if {[info exists ::port_reference]} {
    set core [list -clock clk -reference_pin [get_pins [dict get $::port_reference clk]]]
    set ring [list -clock ring_clk -reference_pin [get_pins [dict get $::port_reference ring_clk]]]
}

# producer, north edge
set inputs [get_ports {prod_valid prod_data[*] prod_tile[*] prod_last}]
set_input_delay {*}$core -max $producer_budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $producer_budget [get_ports prod_ready]
set_output_delay {*}$core -min 0 [get_ports prod_ready]

# consumer requests and rows, south edge
set inputs [get_ports {cons_req_valid cons_req_tile[*] cons_ready}]
set outputs [get_ports {cons_req_ready cons_valid cons_data[*] cons_tile[*] cons_last cons_err}]
set_input_delay {*}$core -max $consumer_budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $consumer_budget $outputs
set_output_delay {*}$core -min 0 $outputs

# AXI master, west edge
set inputs [get_ports axi_* -filter "direction == input"]
set outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$core -max $axi_budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $axi_budget $outputs
set_output_delay {*}$core -min 0 $outputs

# neighbor bus, in on the west edge and out on the east edge
set inputs [get_ports {nbr_in_valid nbr_in_data[*]}]
set outputs [get_ports {nbr_out_valid nbr_out_data[*]}]
set_input_delay {*}$core -max $neighbor_budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $neighbor_budget $outputs
set_output_delay {*}$core -min 0 $outputs

# configuration ring, east edge
# ring_node_id is a strap, held constant, and is timed with the ring inputs
set inputs [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max $ring_budget $inputs
set_input_delay {*}$ring -min 0 $inputs
set_output_delay {*}$ring -max $ring_budget $outputs
set_output_delay {*}$ring -min 0 $outputs

# scan, west edge
# ports 0 to 15 carry the lane chains, 16 to 18 the top's chains on clk and 19 the ring_clk chain
set lane_scan_in {}
set lane_scan_out {}
for {set port 0} {$port < 16} {incr port} {
    lappend lane_scan_in "scan_in\[$port\]"
    lappend lane_scan_out "scan_out\[$port\]"
}
set inputs [get_ports [concat scan_en $lane_scan_in {scan_in[16] scan_in[17] scan_in[18]}]]
set outputs [get_ports [concat $lane_scan_out {scan_out[16] scan_out[17] scan_out[18]}]]
set_input_delay {*}$core -max $test_budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $test_budget $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$ring -max $test_budget [get_ports {scan_in[19]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring -max $test_budget [get_ports {scan_out[19]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[19]}]

# asynchronous inputs and crossings, bounded by one cycle of the capturing clock
set core_bound [get_property [get_clocks clk] period]
set ring_bound [get_property [get_clocks ring_clk] period]

# The zero input delays give each asynchronous pin its capturing clock, which check_setup asks for.
# The maximum delays below replace the timing that the delays would start.
set_input_delay {*}$core 0 [get_ports {lane_rst_n lane_iso_en}]

# core and ring resets
# With test_mode at 1 the reset synchronizers pass rst_n and ring_rst_n straight to the
# synchronous resets of their domains, so shift times both pins as tester inputs.
if {$reset_synchronized} {
    set_input_delay {*}$core 0 [get_ports rst_n]
    set_input_delay {*}$ring 0 [get_ports ring_rst_n]
    # rst_n is asserted asynchronously and released through the reset synchronizer
    set_max_delay -ignore_clock_latency $core_bound -from [get_ports rst_n]
    # no hold check on the asynchronous core reset
    set_false_path -hold -from [get_ports rst_n]
    # ring_rst_n is asserted asynchronously and released through the ring reset synchronizer
    set_max_delay -ignore_clock_latency $ring_bound -from [get_ports ring_rst_n]
    # no hold check on the asynchronous ring reset
    set_false_path -hold -from [get_ports ring_rst_n]
} else {
    set_input_delay {*}$core -max $test_budget [get_ports rst_n]
    set_input_delay {*}$core -min 0 [get_ports rst_n]
    set_input_delay {*}$ring -max $test_budget [get_ports ring_rst_n]
    set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
    # The bypass then passes each pin straight on, and the synchronizer's own flops drive nothing, so
    # the release of their asynchronous set needs no removal margin (scripts/reset_bypass_proof.sv).
    set_false_path -hold -from [get_ports rst_n] -to [get_cells {u_reset_sync.meta* u_reset_sync.release_q*}]
    set_false_path -hold -from [get_ports ring_rst_n] \
        -to [get_cells {u_ring_node.u_reset_sync.meta* u_ring_node.u_reset_sync.release_q*}]
}
# lane_rst_n enters through a two-flop synchronizer
set_max_delay -ignore_clock_latency $core_bound -from [get_ports lane_rst_n]
# no hold check on the asynchronous lane reset
set_false_path -hold -from [get_ports lane_rst_n]
# lane_iso_en enters through a two-flop synchronizer and drives the clamps raw
set_max_delay -ignore_clock_latency $core_bound -from [get_ports lane_iso_en]
# no hold check on the asynchronous isolation enable
set_false_path -hold -from [get_ports lane_iso_en]

# The ring request crosses into clk through a two-flop synchronizer, and the command that
# it qualifies is held until the acknowledge, so both are bounded by one core cycle.
set ring_launch [get_cells {u_ring_node.access_req* u_ring_node.access_write* u_ring_node.access_addr* u_ring_node.access_wdata*}]
set core_capture [get_cells {u_config_regs.u_req_sync.meta* u_config_regs.command_*}]
set_max_delay -ignore_clock_latency $core_bound -from $ring_launch -to $core_capture
# no hold check between unrelated clocks on the request
set_false_path -hold -from $ring_launch -to $core_capture

# The acknowledge crosses back through a two-flop synchronizer, and the read value that it
# qualifies is held until the request falls, so both get the same bound.
set core_launch [get_cells {u_config_regs.access_ack* u_config_regs.read_value*}]
set ring_capture [get_cells {u_ring_node.u_ack_sync.meta* u_ring_node.send_data*}]
set_max_delay -ignore_clock_latency $core_bound -from $core_launch -to $ring_capture
# no hold check between unrelated clocks on the acknowledge
set_false_path -hold -from $core_launch -to $ring_capture
