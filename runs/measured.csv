name,figure,value
run,commit,53a427a
asq_lane,utilization_start_pct,52.91
asq_lane,utilization_floorplan_log_pct,52.90
asq_lane,core_area_um2,18415.0
asq_lane,utilization_final_pct,58.67
asq_lane,clk_tree_registers_SS,7317
asq_lane,clk_tree_insertion_SS_ps,352.3
asq_lane,clk_tree_insertion_max_SS_ps,374.6
asq_lane,clk_tree_skew_SS_ps,46.9
asq_lane,clk_port_registers_SS,2049
asq_lane,clk_port_insertion_SS_ps,352.4
asq_lane,clk_port_skew_SS_ps,30.0
asq_lane,clk_port_offset_SS_ps,22.2
asq_lane,clk_tree_registers_FF,7317
asq_lane,clk_tree_insertion_FF_ps,191.2
asq_lane,clk_tree_insertion_max_FF_ps,200.1
asq_lane,clk_tree_skew_FF_ps,24.6
asq_lane,clk_port_registers_FF,2049
asq_lane,clk_port_insertion_FF_ps,190.7
asq_lane,clk_port_skew_FF_ps,19.7
asq_lane,clk_port_offset_FF_ps,10.3
asq_top,utilization_start_pct,52.10
asq_top,utilization_floorplan_log_pct,52.10
asq_top,core_area_um2,166131.2
asq_top,utilization_final_pct,54.53
asq_top,channel_across_um,10.854
asq_top,channel_up_um,11.070
asq_top,clk_tree_registers_SS,13998
asq_top,clk_tree_insertion_SS_ps,624.9
asq_top,clk_tree_insertion_max_SS_ps,655.3
asq_top,clk_tree_skew_SS_ps,60.5
asq_top,clk_port_registers_SS,4550
asq_top,clk_port_insertion_SS_ps,623.9
asq_top,clk_port_skew_SS_ps,50.6
asq_top,clk_port_offset_SS_ps,27.1
asq_top,ring_clk_tree_registers_SS,91
asq_top,ring_clk_tree_insertion_SS_ps,324.3
asq_top,ring_clk_tree_insertion_max_SS_ps,325.6
asq_top,ring_clk_tree_skew_SS_ps,3.0
asq_top,ring_clk_port_registers_SS,46
asq_top,ring_clk_port_insertion_SS_ps,323.8
asq_top,ring_clk_port_skew_SS_ps,2.8
asq_top,ring_clk_port_offset_SS_ps,1.6
asq_top,clk_tree_registers_FF,13998
asq_top,clk_tree_insertion_FF_ps,383.9
asq_top,clk_tree_insertion_max_FF_ps,400.9
asq_top,clk_tree_skew_FF_ps,34.5
asq_top,clk_port_registers_FF,4550
asq_top,clk_port_insertion_FF_ps,384.5
asq_top,clk_port_skew_FF_ps,33.5
asq_top,clk_port_offset_FF_ps,17.1
asq_top,ring_clk_tree_registers_FF,91
asq_top,ring_clk_tree_insertion_FF_ps,219.5
asq_top,ring_clk_tree_insertion_max_FF_ps,221.1
asq_top,ring_clk_tree_skew_FF_ps,3.1
asq_top,ring_clk_port_registers_FF,46
asq_top,ring_clk_port_insertion_FF_ps,218.9
asq_top,ring_clk_port_skew_FF_ps,3.0
asq_top,ring_clk_port_offset_FF_ps,2.0
flat,setup_wns_ps_func_SS,7.7
flat,setup_tns_ps_func_SS,0.0
flat,hold_wns_ps_func_SS,26.2
flat,hold_tns_ps_func_SS,0.0
flat,register_setup_wns_ps_func_SS,18.2
flat,register_hold_wns_ps_func_SS,26.2
flat,port_setup_wns_ps_func_SS,7.7
flat,port_hold_wns_ps_func_SS,36.3
flat,setup_wns_ps_func_FF,181.1
flat,setup_tns_ps_func_FF,0.0
flat,hold_wns_ps_func_FF,11.0
flat,hold_tns_ps_func_FF,0.0
flat,register_setup_wns_ps_func_FF,372.4
flat,register_hold_wns_ps_func_FF,11.0
flat,port_setup_wns_ps_func_FF,181.1
flat,port_hold_wns_ps_func_FF,14.5
flat,setup_wns_ps_lanes_off_SS,7.7
flat,setup_tns_ps_lanes_off_SS,0.0
flat,hold_wns_ps_lanes_off_SS,29.1
flat,hold_tns_ps_lanes_off_SS,0.0
flat,register_setup_wns_ps_lanes_off_SS,18.2
flat,register_hold_wns_ps_lanes_off_SS,29.1
flat,port_setup_wns_ps_lanes_off_SS,7.7
flat,port_hold_wns_ps_lanes_off_SS,36.3
flat,setup_wns_ps_lanes_off_FF,181.1
flat,setup_tns_ps_lanes_off_FF,0.0
flat,hold_wns_ps_lanes_off_FF,12.3
flat,hold_tns_ps_lanes_off_FF,0.0
flat,register_setup_wns_ps_lanes_off_FF,372.4
flat,register_hold_wns_ps_lanes_off_FF,12.3
flat,port_setup_wns_ps_lanes_off_FF,181.1
flat,port_hold_wns_ps_lanes_off_FF,14.5
flat,setup_wns_ps_shift_SS,4631.3
flat,setup_tns_ps_shift_SS,0.0
flat,hold_wns_ps_shift_SS,26.2
flat,hold_tns_ps_shift_SS,0.0
flat,register_setup_wns_ps_shift_SS,9075.2
flat,register_hold_wns_ps_shift_SS,26.2
flat,port_setup_wns_ps_shift_SS,4631.3
flat,port_hold_wns_ps_shift_SS,36.7
flat,setup_wns_ps_shift_FF,5731.8
flat,setup_tns_ps_shift_FF,0.0
flat,hold_wns_ps_shift_FF,11.0
flat,hold_tns_ps_shift_FF,0.0
flat,register_setup_wns_ps_shift_FF,9429.4
flat,register_hold_wns_ps_shift_FF,11.0
flat,port_setup_wns_ps_shift_FF,5731.8
flat,port_hold_wns_ps_shift_FF,14.5
flat,verdict,pass
