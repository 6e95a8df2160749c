name,figure,value
run,commit,ef2a3b3
asq_lane,utilization_start_pct,52.85
asq_lane,utilization_floorplan_log_pct,52.80
asq_lane,core_area_um2,18415.0
asq_lane,utilization_final_pct,58.61
asq_lane,placed_cells,22746
asq_lane,spare_groups,22
asq_lane,spare_cells,330
asq_lane,spare_share_pct,1.45
asq_lane,spare_reach_um,21.335
asq_lane,clk_tree_registers_SS,7317
asq_lane,clk_tree_insertion_SS_ps,329.8
asq_lane,clk_tree_insertion_max_SS_ps,359.5
asq_lane,clk_tree_skew_SS_ps,56.4
asq_lane,clk_port_registers_SS,2051
asq_lane,clk_port_insertion_SS_ps,327.6
asq_lane,clk_port_skew_SS_ps,44.9
asq_lane,clk_port_offset_SS_ps,31.9
asq_lane,clk_tree_registers_FF,7317
asq_lane,clk_tree_insertion_FF_ps,178.4
asq_lane,clk_tree_insertion_max_FF_ps,189.2
asq_lane,clk_tree_skew_FF_ps,24.9
asq_lane,clk_port_registers_FF,2051
asq_lane,clk_port_insertion_FF_ps,177.0
asq_lane,clk_port_skew_FF_ps,18.6
asq_lane,clk_port_offset_FF_ps,12.2
asq_top,utilization_start_pct,52.10
asq_top,utilization_floorplan_log_pct,52.10
asq_top,core_area_um2,166131.2
asq_top,utilization_final_pct,54.72
asq_top,placed_cells,76175
asq_top,spare_groups,101
asq_top,spare_cells,1515
asq_top,spare_share_pct,1.99
asq_top,spare_reach_um,24.868
asq_top,channel_across_um,10.854
asq_top,channel_up_um,11.070
asq_top,clk_tree_registers_SS,13998
asq_top,clk_tree_insertion_SS_ps,610.7
asq_top,clk_tree_insertion_max_SS_ps,645.3
asq_top,clk_tree_skew_SS_ps,66.0
asq_top,clk_port_registers_SS,4550
asq_top,clk_port_insertion_SS_ps,612.5
asq_top,clk_port_skew_SS_ps,31.1
asq_top,clk_port_offset_SS_ps,17.6
asq_top,ring_clk_tree_registers_SS,91
asq_top,ring_clk_tree_insertion_SS_ps,340.5
asq_top,ring_clk_tree_insertion_max_SS_ps,341.4
asq_top,ring_clk_tree_skew_SS_ps,1.7
asq_top,ring_clk_port_registers_SS,46
asq_top,ring_clk_port_insertion_SS_ps,340.8
asq_top,ring_clk_port_skew_SS_ps,1.5
asq_top,ring_clk_port_offset_SS_ps,0.9
asq_top,clk_tree_registers_FF,13998
asq_top,clk_tree_insertion_FF_ps,375.3
asq_top,clk_tree_insertion_max_FF_ps,394.5
asq_top,clk_tree_skew_FF_ps,39.7
asq_top,clk_port_registers_FF,4550
asq_top,clk_port_insertion_FF_ps,377.5
asq_top,clk_port_skew_FF_ps,24.2
asq_top,clk_port_offset_FF_ps,12.7
asq_top,ring_clk_tree_registers_FF,91
asq_top,ring_clk_tree_insertion_FF_ps,229.6
asq_top,ring_clk_tree_insertion_max_FF_ps,230.5
asq_top,ring_clk_tree_skew_FF_ps,2.0
asq_top,ring_clk_port_registers_FF,46
asq_top,ring_clk_port_insertion_FF_ps,229.5
asq_top,ring_clk_port_skew_FF_ps,2.0
asq_top,ring_clk_port_offset_FF_ps,1.0
flat,setup_wns_ps_func_SS,16.2
flat,setup_tns_ps_func_SS,0.0
flat,hold_wns_ps_func_SS,28.5
flat,hold_tns_ps_func_SS,0.0
flat,register_setup_wns_ps_func_SS,48.3
flat,register_hold_wns_ps_func_SS,28.5
flat,port_setup_wns_ps_func_SS,16.2
flat,port_hold_wns_ps_func_SS,42.4
flat,setup_wns_ps_func_FF,185.9
flat,setup_tns_ps_func_FF,0.0
flat,hold_wns_ps_func_FF,10.6
flat,hold_tns_ps_func_FF,0.0
flat,register_setup_wns_ps_func_FF,390.0
flat,register_hold_wns_ps_func_FF,10.6
flat,port_setup_wns_ps_func_FF,185.9
flat,port_hold_wns_ps_func_FF,16.3
flat,setup_wns_ps_lanes_off_SS,16.2
flat,setup_tns_ps_lanes_off_SS,0.0
flat,hold_wns_ps_lanes_off_SS,28.5
flat,hold_tns_ps_lanes_off_SS,0.0
flat,register_setup_wns_ps_lanes_off_SS,44.1
flat,register_hold_wns_ps_lanes_off_SS,28.5
flat,port_setup_wns_ps_lanes_off_SS,16.2
flat,port_hold_wns_ps_lanes_off_SS,42.4
flat,setup_wns_ps_lanes_off_FF,185.9
flat,setup_tns_ps_lanes_off_FF,0.0
flat,hold_wns_ps_lanes_off_FF,12.8
flat,hold_tns_ps_lanes_off_FF,0.0
flat,register_setup_wns_ps_lanes_off_FF,390.0
flat,register_hold_wns_ps_lanes_off_FF,12.8
flat,port_setup_wns_ps_lanes_off_FF,185.9
flat,port_hold_wns_ps_lanes_off_FF,16.3
flat,setup_wns_ps_shift_SS,3307.2
flat,setup_tns_ps_shift_SS,0.0
flat,hold_wns_ps_shift_SS,28.5
flat,hold_tns_ps_shift_SS,0.0
flat,register_setup_wns_ps_shift_SS,9085.8
flat,register_hold_wns_ps_shift_SS,28.5
flat,port_setup_wns_ps_shift_SS,3307.2
flat,port_hold_wns_ps_shift_SS,42.4
flat,setup_wns_ps_shift_FF,5169.5
flat,setup_tns_ps_shift_FF,0.0
flat,hold_wns_ps_shift_FF,10.6
flat,hold_tns_ps_shift_FF,0.0
flat,register_setup_wns_ps_shift_FF,9447.0
flat,register_hold_wns_ps_shift_FF,10.6
flat,port_setup_wns_ps_shift_FF,5169.5
flat,port_hold_wns_ps_shift_FF,16.3
flat,verdict,pass
