name,figure,value
run,commit,5a35be3
asq_lane,utilization_start_pct,53.37
asq_lane,utilization_floorplan_log_pct,53.40
asq_lane,core_area_um2,18415.0
asq_lane,utilization_final_pct,59.05
asq_lane,placed_cells,22789
asq_lane,spare_groups,22
asq_lane,spare_cells,330
asq_lane,spare_share_pct,1.45
asq_lane,spare_reach_um,21.316
asq_lane,hold_cells,785
asq_lane,clk_tree_registers_SS,7453
asq_lane,clk_tree_insertion_SS_ps,259.2
asq_lane,clk_tree_insertion_max_SS_ps,275.6
asq_lane,clk_tree_skew_SS_ps,23.7
asq_lane,clk_port_registers_SS,2053
asq_lane,clk_port_insertion_SS_ps,257.3
asq_lane,clk_port_skew_SS_ps,23.7
asq_lane,clk_port_offset_SS_ps,18.3
asq_lane,clk_tree_registers_FF,7453
asq_lane,clk_tree_insertion_FF_ps,154.2
asq_lane,clk_tree_insertion_max_FF_ps,167.1
asq_lane,clk_tree_skew_FF_ps,19.9
asq_lane,clk_port_registers_FF,2053
asq_lane,clk_port_insertion_FF_ps,152.9
asq_lane,clk_port_skew_FF_ps,19.1
asq_lane,clk_port_offset_FF_ps,14.2
asq_top,utilization_start_pct,52.10
asq_top,utilization_floorplan_log_pct,52.10
asq_top,core_area_um2,166131.2
asq_top,utilization_final_pct,54.32
asq_top,placed_cells,65722
asq_top,spare_groups,101
asq_top,spare_cells,1515
asq_top,spare_share_pct,2.31
asq_top,spare_reach_um,24.870
asq_top,hold_cells,4601
asq_top,channel_across_um,10.854
asq_top,channel_up_um,11.070
asq_top,clk_tree_registers_SS,13995
asq_top,clk_tree_insertion_SS_ps,442.8
asq_top,clk_tree_insertion_max_SS_ps,470.1
asq_top,clk_tree_skew_SS_ps,51.1
asq_top,clk_port_registers_SS,4550
asq_top,clk_port_insertion_SS_ps,442.3
asq_top,clk_port_skew_SS_ps,49.8
asq_top,clk_port_offset_SS_ps,27.0
asq_top,ring_clk_tree_registers_SS,91
asq_top,ring_clk_tree_insertion_SS_ps,368.6
asq_top,ring_clk_tree_insertion_max_SS_ps,369.0
asq_top,ring_clk_tree_skew_SS_ps,1.4
asq_top,ring_clk_port_registers_SS,46
asq_top,ring_clk_port_insertion_SS_ps,368.5
asq_top,ring_clk_port_skew_SS_ps,1.3
asq_top,ring_clk_port_offset_SS_ps,0.9
asq_top,clk_tree_registers_FF,13995
asq_top,clk_tree_insertion_FF_ps,282.4
asq_top,clk_tree_insertion_max_FF_ps,306.3
asq_top,clk_tree_skew_FF_ps,40.9
asq_top,clk_port_registers_FF,4550
asq_top,clk_port_insertion_FF_ps,282.7
asq_top,clk_port_skew_FF_ps,39.5
asq_top,clk_port_offset_FF_ps,23.6
asq_top,ring_clk_tree_registers_FF,91
asq_top,ring_clk_tree_insertion_FF_ps,237.1
asq_top,ring_clk_tree_insertion_max_FF_ps,238.0
asq_top,ring_clk_tree_skew_FF_ps,1.7
asq_top,ring_clk_port_registers_FF,46
asq_top,ring_clk_port_insertion_FF_ps,236.9
asq_top,ring_clk_port_skew_FF_ps,1.7
asq_top,ring_clk_port_offset_FF_ps,1.1
flat,setup_wns_ps_func_SS,31.0
flat,setup_tns_ps_func_SS,0.0
flat,hold_wns_ps_func_SS,29.7
flat,hold_tns_ps_func_SS,0.0
flat,register_setup_wns_ps_func_SS,39.8
flat,register_hold_wns_ps_func_SS,33.5
flat,port_setup_wns_ps_func_SS,31.0
flat,port_hold_wns_ps_func_SS,29.7
flat,setup_wns_ps_func_FF,198.8
flat,setup_tns_ps_func_FF,0.0
flat,hold_wns_ps_func_FF,12.0
flat,hold_tns_ps_func_FF,0.0
flat,register_setup_wns_ps_func_FF,348.8
flat,register_hold_wns_ps_func_FF,12.1
flat,port_setup_wns_ps_func_FF,198.8
flat,port_hold_wns_ps_func_FF,12.0
flat,setup_wns_ps_lanes_off_SS,31.0
flat,setup_tns_ps_lanes_off_SS,0.0
flat,hold_wns_ps_lanes_off_SS,29.7
flat,hold_tns_ps_lanes_off_SS,0.0
flat,register_setup_wns_ps_lanes_off_SS,34.5
flat,register_hold_wns_ps_lanes_off_SS,34.9
flat,port_setup_wns_ps_lanes_off_SS,31.0
flat,port_hold_wns_ps_lanes_off_SS,29.7
flat,setup_wns_ps_lanes_off_FF,198.8
flat,setup_tns_ps_lanes_off_FF,0.0
flat,hold_wns_ps_lanes_off_FF,12.0
flat,hold_tns_ps_lanes_off_FF,0.0
flat,register_setup_wns_ps_lanes_off_FF,348.6
flat,register_hold_wns_ps_lanes_off_FF,12.1
flat,port_setup_wns_ps_lanes_off_FF,198.8
flat,port_hold_wns_ps_lanes_off_FF,12.0
flat,setup_wns_ps_shift_SS,3953.5
flat,setup_tns_ps_shift_SS,0.0
flat,hold_wns_ps_shift_SS,29.7
flat,hold_tns_ps_shift_SS,0.0
flat,register_setup_wns_ps_shift_SS,9041.9
flat,register_hold_wns_ps_shift_SS,33.5
flat,port_setup_wns_ps_shift_SS,3953.5
flat,port_hold_wns_ps_shift_SS,29.7
flat,setup_wns_ps_shift_FF,5506.2
flat,setup_tns_ps_shift_FF,0.0
flat,hold_wns_ps_shift_FF,12.0
flat,hold_tns_ps_shift_FF,0.0
flat,register_setup_wns_ps_shift_FF,9405.8
flat,register_hold_wns_ps_shift_FF,12.1
flat,port_setup_wns_ps_shift_FF,5506.2
flat,port_hold_wns_ps_shift_FF,12.0
flat,verdict,pass
