name,figure,value
run,commit,b9bc770
asq_lane,utilization_start_pct,52.85
asq_lane,utilization_floorplan_log_pct,52.80
asq_lane,core_area_um2,18415.0
asq_lane,utilization_final_pct,58.37
asq_lane,placed_cells,22068
asq_lane,spare_groups,22
asq_lane,spare_cells,330
asq_lane,spare_share_pct,1.50
asq_lane,spare_reach_um,21.335
asq_lane,hold_cells,635
asq_lane,clk_tree_registers_SS,7312
asq_lane,clk_tree_insertion_SS_ps,273.8
asq_lane,clk_tree_insertion_max_SS_ps,283.0
asq_lane,clk_tree_skew_SS_ps,22.8
asq_lane,clk_port_registers_SS,2050
asq_lane,clk_port_insertion_SS_ps,272.7
asq_lane,clk_port_skew_SS_ps,22.8
asq_lane,clk_port_offset_SS_ps,12.5
asq_lane,clk_tree_registers_FF,7312
asq_lane,clk_tree_insertion_FF_ps,158.0
asq_lane,clk_tree_insertion_max_FF_ps,164.3
asq_lane,clk_tree_skew_FF_ps,13.6
asq_lane,clk_port_registers_FF,2050
asq_lane,clk_port_insertion_FF_ps,157.9
asq_lane,clk_port_skew_FF_ps,12.0
asq_lane,clk_port_offset_FF_ps,6.4
asq_top,utilization_start_pct,52.10
asq_top,utilization_floorplan_log_pct,52.10
asq_top,core_area_um2,166131.2
asq_top,utilization_final_pct,54.25
asq_top,placed_cells,65181
asq_top,spare_groups,101
asq_top,spare_cells,1515
asq_top,spare_share_pct,2.32
asq_top,spare_reach_um,24.917
asq_top,hold_cells,4861
asq_top,channel_across_um,10.854
asq_top,channel_up_um,11.070
asq_top,clk_tree_registers_SS,13995
asq_top,clk_tree_insertion_SS_ps,439.2
asq_top,clk_tree_insertion_max_SS_ps,489.6
asq_top,clk_tree_skew_SS_ps,67.8
asq_top,clk_port_registers_SS,4550
asq_top,clk_port_insertion_SS_ps,438.2
asq_top,clk_port_skew_SS_ps,39.2
asq_top,clk_port_offset_SS_ps,22.8
asq_top,ring_clk_tree_registers_SS,91
asq_top,ring_clk_tree_insertion_SS_ps,332.3
asq_top,ring_clk_tree_insertion_max_SS_ps,332.6
asq_top,ring_clk_tree_skew_SS_ps,0.8
asq_top,ring_clk_port_registers_SS,46
asq_top,ring_clk_port_insertion_SS_ps,332.4
asq_top,ring_clk_port_skew_SS_ps,0.7
asq_top,ring_clk_port_offset_SS_ps,0.4
asq_top,clk_tree_registers_FF,13995
asq_top,clk_tree_insertion_FF_ps,283.3
asq_top,clk_tree_insertion_max_FF_ps,334.1
asq_top,clk_tree_skew_FF_ps,70.7
asq_top,clk_port_registers_FF,4550
asq_top,clk_port_insertion_FF_ps,282.9
asq_top,clk_port_skew_FF_ps,35.7
asq_top,clk_port_offset_FF_ps,19.5
asq_top,ring_clk_tree_registers_FF,91
asq_top,ring_clk_tree_insertion_FF_ps,214.8
asq_top,ring_clk_tree_insertion_max_FF_ps,215.4
asq_top,ring_clk_tree_skew_FF_ps,1.0
asq_top,ring_clk_port_registers_FF,46
asq_top,ring_clk_port_insertion_FF_ps,215.0
asq_top,ring_clk_port_skew_FF_ps,0.9
asq_top,ring_clk_port_offset_FF_ps,0.5
flat,setup_wns_ps_func_SS,15.4
flat,setup_tns_ps_func_SS,0.0
flat,hold_wns_ps_func_SS,32.6
flat,hold_tns_ps_func_SS,0.0
flat,register_setup_wns_ps_func_SS,34.2
flat,register_hold_wns_ps_func_SS,32.6
flat,port_setup_wns_ps_func_SS,15.4
flat,port_hold_wns_ps_func_SS,44.7
flat,setup_wns_ps_func_FF,181.0
flat,setup_tns_ps_func_FF,0.0
flat,hold_wns_ps_func_FF,12.0
flat,hold_tns_ps_func_FF,0.0
flat,register_setup_wns_ps_func_FF,396.1
flat,register_hold_wns_ps_func_FF,12.0
flat,port_setup_wns_ps_func_FF,181.0
flat,port_hold_wns_ps_func_FF,12.8
flat,setup_wns_ps_lanes_off_SS,15.4
flat,setup_tns_ps_lanes_off_SS,0.0
flat,hold_wns_ps_lanes_off_SS,32.6
flat,hold_tns_ps_lanes_off_SS,0.0
flat,register_setup_wns_ps_lanes_off_SS,34.2
flat,register_hold_wns_ps_lanes_off_SS,32.6
flat,port_setup_wns_ps_lanes_off_SS,15.4
flat,port_hold_wns_ps_lanes_off_SS,44.7
flat,setup_wns_ps_lanes_off_FF,181.0
flat,setup_tns_ps_lanes_off_FF,0.0
flat,hold_wns_ps_lanes_off_FF,12.1
flat,hold_tns_ps_lanes_off_FF,0.0
flat,register_setup_wns_ps_lanes_off_FF,395.6
flat,register_hold_wns_ps_lanes_off_FF,12.1
flat,port_setup_wns_ps_lanes_off_FF,181.0
flat,port_hold_wns_ps_lanes_off_FF,12.8
flat,setup_wns_ps_shift_SS,3162.5
flat,setup_tns_ps_shift_SS,0.0
flat,hold_wns_ps_shift_SS,32.6
flat,hold_tns_ps_shift_SS,0.0
flat,register_setup_wns_ps_shift_SS,9079.7
flat,register_hold_wns_ps_shift_SS,32.6
flat,port_setup_wns_ps_shift_SS,3162.5
flat,port_hold_wns_ps_shift_SS,44.7
flat,setup_wns_ps_shift_FF,5075.7
flat,setup_tns_ps_shift_FF,0.0
flat,hold_wns_ps_shift_FF,12.0
flat,hold_tns_ps_shift_FF,0.0
flat,register_setup_wns_ps_shift_FF,9453.1
flat,register_hold_wns_ps_shift_FF,12.0
flat,port_setup_wns_ps_shift_FF,5075.7
flat,port_hold_wns_ps_shift_FF,12.8
flat,verdict,pass
