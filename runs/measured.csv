name,figure,value
run,commit,e8df238
asq_lane,utilization_start_pct,52.85
asq_lane,utilization_floorplan_log_pct,52.80
asq_lane,core_area_um2,18415.0
asq_lane,utilization_final_pct,58.56
asq_lane,placed_cells,22465
asq_lane,spare_groups,22
asq_lane,spare_cells,330
asq_lane,spare_share_pct,1.47
asq_lane,spare_reach_um,21.335
asq_lane,hold_cells,1032
asq_lane,clk_tree_registers_SS,7317
asq_lane,clk_tree_insertion_SS_ps,274.2
asq_lane,clk_tree_insertion_max_SS_ps,283.9
asq_lane,clk_tree_skew_SS_ps,39.6
asq_lane,clk_port_registers_SS,2050
asq_lane,clk_port_insertion_SS_ps,273.1
asq_lane,clk_port_skew_SS_ps,23.2
asq_lane,clk_port_offset_SS_ps,12.4
asq_lane,clk_tree_registers_FF,7317
asq_lane,clk_tree_insertion_FF_ps,158.3
asq_lane,clk_tree_insertion_max_FF_ps,164.8
asq_lane,clk_tree_skew_FF_ps,23.8
asq_lane,clk_port_registers_FF,2050
asq_lane,clk_port_insertion_FF_ps,158.2
asq_lane,clk_port_skew_FF_ps,12.0
asq_lane,clk_port_offset_FF_ps,6.5
asq_top,utilization_start_pct,52.10
asq_top,utilization_floorplan_log_pct,52.10
asq_top,core_area_um2,166131.2
asq_top,utilization_final_pct,54.41
asq_top,placed_cells,67869
asq_top,spare_groups,101
asq_top,spare_cells,1515
asq_top,spare_share_pct,2.23
asq_top,spare_reach_um,24.868
asq_top,hold_cells,6111
asq_top,channel_across_um,10.854
asq_top,channel_up_um,11.070
asq_top,clk_tree_registers_SS,13998
asq_top,clk_tree_insertion_SS_ps,535.0
asq_top,clk_tree_insertion_max_SS_ps,623.2
asq_top,clk_tree_skew_SS_ps,139.9
asq_top,clk_port_registers_SS,4550
asq_top,clk_port_insertion_SS_ps,530.2
asq_top,clk_port_skew_SS_ps,37.1
asq_top,clk_port_offset_SS_ps,20.8
asq_top,ring_clk_tree_registers_SS,91
asq_top,ring_clk_tree_insertion_SS_ps,326.4
asq_top,ring_clk_tree_insertion_max_SS_ps,327.1
asq_top,ring_clk_tree_skew_SS_ps,1.3
asq_top,ring_clk_port_registers_SS,46
asq_top,ring_clk_port_insertion_SS_ps,326.2
asq_top,ring_clk_port_skew_SS_ps,0.8
asq_top,ring_clk_port_offset_SS_ps,0.5
asq_top,clk_tree_registers_FF,13998
asq_top,clk_tree_insertion_FF_ps,326.1
asq_top,clk_tree_insertion_max_FF_ps,383.9
asq_top,clk_tree_skew_FF_ps,89.6
asq_top,clk_port_registers_FF,4550
asq_top,clk_port_insertion_FF_ps,325.2
asq_top,clk_port_skew_FF_ps,31.1
asq_top,clk_port_offset_FF_ps,16.1
asq_top,ring_clk_tree_registers_FF,91
asq_top,ring_clk_tree_insertion_FF_ps,221.3
asq_top,ring_clk_tree_insertion_max_FF_ps,222.1
asq_top,ring_clk_tree_skew_FF_ps,1.6
asq_top,ring_clk_port_registers_FF,46
asq_top,ring_clk_port_insertion_FF_ps,221.1
asq_top,ring_clk_port_skew_FF_ps,1.0
asq_top,ring_clk_port_offset_FF_ps,0.6
flat,setup_wns_ps_func_SS,27.3
flat,setup_tns_ps_func_SS,0.0
flat,hold_wns_ps_func_SS,30.4
flat,hold_tns_ps_func_SS,0.0
flat,register_setup_wns_ps_func_SS,34.1
flat,register_hold_wns_ps_func_SS,30.4
flat,port_setup_wns_ps_func_SS,27.3
flat,port_hold_wns_ps_func_SS,53.5
flat,setup_wns_ps_func_FF,189.0
flat,setup_tns_ps_func_FF,0.0
flat,hold_wns_ps_func_FF,12.1
flat,hold_tns_ps_func_FF,0.0
flat,register_setup_wns_ps_func_FF,420.2
flat,register_hold_wns_ps_func_FF,12.1
flat,port_setup_wns_ps_func_FF,189.0
flat,port_hold_wns_ps_func_FF,20.0
flat,setup_wns_ps_lanes_off_SS,27.3
flat,setup_tns_ps_lanes_off_SS,0.0
flat,hold_wns_ps_lanes_off_SS,30.4
flat,hold_tns_ps_lanes_off_SS,0.0
flat,register_setup_wns_ps_lanes_off_SS,28.2
flat,register_hold_wns_ps_lanes_off_SS,30.4
flat,port_setup_wns_ps_lanes_off_SS,27.3
flat,port_hold_wns_ps_lanes_off_SS,53.5
flat,setup_wns_ps_lanes_off_FF,189.0
flat,setup_tns_ps_lanes_off_FF,0.0
flat,hold_wns_ps_lanes_off_FF,12.1
flat,hold_tns_ps_lanes_off_FF,0.0
flat,register_setup_wns_ps_lanes_off_FF,419.6
flat,register_hold_wns_ps_lanes_off_FF,12.1
flat,port_setup_wns_ps_lanes_off_FF,189.0
flat,port_hold_wns_ps_lanes_off_FF,20.0
flat,setup_wns_ps_shift_SS,3380.6
flat,setup_tns_ps_shift_SS,0.0
flat,hold_wns_ps_shift_SS,30.4
flat,hold_tns_ps_shift_SS,0.0
flat,register_setup_wns_ps_shift_SS,9066.8
flat,register_hold_wns_ps_shift_SS,30.4
flat,port_setup_wns_ps_shift_SS,3380.6
flat,port_hold_wns_ps_shift_SS,53.5
flat,setup_wns_ps_shift_FF,5200.6
flat,setup_tns_ps_shift_FF,0.0
flat,hold_wns_ps_shift_FF,12.1
flat,hold_tns_ps_shift_FF,0.0
flat,register_setup_wns_ps_shift_FF,9477.2
flat,register_hold_wns_ps_shift_FF,12.1
flat,port_setup_wns_ps_shift_FF,5200.6
flat,port_hold_wns_ps_shift_FF,20.0
flat,verdict,pass
