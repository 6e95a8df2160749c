# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# control and test, west edge
set control_inputs [get_ports {rst scan_en scan_in[*]}]
set_input_delay {*}$outside -max $input_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# write rows and credits, north edge
set write_inputs [get_ports {wr_valid wr_data[*] wr_slot[*] wr_row[*] wr_last}]
set write_outputs [get_ports {wr_credit wr_done_valid wr_done_slot[*] wr_done_words[*]}]
set_input_delay {*}$outside -max $input_budget $write_inputs
set_input_delay {*}$outside -min 0 $write_inputs
set_output_delay {*}$outside -max $output_budget $write_outputs
set_output_delay {*}$outside -min 0 $write_outputs

# read commands, rows and credits, south edge
set read_inputs [get_ports {rd_cmd_valid rd_cmd_slot[*] rd_cmd_rows[*] rd_credit}]
set read_outputs [get_ports {rd_cmd_credit rd_row_valid rd_row_data[*] rd_row_last}]
set_input_delay {*}$outside -max $input_budget $read_inputs
set_input_delay {*}$outside -min 0 $read_inputs
set_output_delay {*}$outside -max $output_budget $read_outputs
set_output_delay {*}$outside -min 0 $read_outputs

# spill and fill transfer port, west edge
set transfer_inputs [get_ports {xfer_cmd_valid xfer_cmd_fill xfer_cmd_slot[*] xfer_cmd_words[*] xfer_cmd_bitmaps[*] sp_credit fl_valid fl_data[*]}]
set transfer_outputs [get_ports {xfer_done sp_valid sp_data[*] fl_credit}]
set_input_delay {*}$outside -max $input_budget $transfer_inputs
set_input_delay {*}$outside -min 0 $transfer_inputs
set_output_delay {*}$outside -max $output_budget $transfer_outputs
set_output_delay {*}$outside -min 0 $transfer_outputs
