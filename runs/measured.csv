name,figure,value
run,commit,b39318a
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
asq_top,utilization_start_pct,52.09
asq_top,utilization_floorplan_log_pct,52.09
asq_top,core_area_um2,166131.2
asq_top,utilization_final_pct,54.29
asq_top,channel_across_um,10.854
asq_top,channel_up_um,11.070
asq_top,clk_tree_registers_SS,14003
asq_top,clk_tree_insertion_SS_ps,550.3
asq_top,clk_tree_insertion_max_SS_ps,584.1
asq_top,clk_tree_skew_SS_ps,87.5
asq_top,clk_port_registers_SS,4550
asq_top,clk_port_insertion_SS_ps,547.6
asq_top,clk_port_skew_SS_ps,47.0
asq_top,clk_port_offset_SS_ps,24.9
asq_top,ring_clk_tree_registers_SS,91
asq_top,ring_clk_tree_insertion_SS_ps,319.1
asq_top,ring_clk_tree_insertion_max_SS_ps,319.9
asq_top,ring_clk_tree_skew_SS_ps,1.7
asq_top,ring_clk_port_registers_SS,45
asq_top,ring_clk_port_insertion_SS_ps,319.2
asq_top,ring_clk_port_skew_SS_ps,1.7
asq_top,ring_clk_port_offset_SS_ps,1.0
asq_top,clk_tree_registers_FF,14003
asq_top,clk_tree_insertion_FF_ps,338.6
asq_top,clk_tree_insertion_max_FF_ps,363.7
asq_top,clk_tree_skew_FF_ps,58.3
asq_top,clk_port_registers_FF,4550
asq_top,clk_port_insertion_FF_ps,339.5
asq_top,clk_port_skew_FF_ps,28.6
asq_top,clk_port_offset_FF_ps,16.5
asq_top,ring_clk_tree_registers_FF,91
asq_top,ring_clk_tree_insertion_FF_ps,208.6
asq_top,ring_clk_tree_insertion_max_FF_ps,209.2
asq_top,ring_clk_tree_skew_FF_ps,1.4
asq_top,ring_clk_port_registers_FF,45
asq_top,ring_clk_port_insertion_FF_ps,208.6
asq_top,ring_clk_port_skew_FF_ps,1.3
asq_top,ring_clk_port_offset_FF_ps,0.7
flat,setup_wns_ps_func_SS,-11.0
flat,setup_tns_ps_func_SS,-269.8
flat,hold_wns_ps_func_SS,12.2
flat,hold_tns_ps_func_SS,0.0
flat,register_setup_wns_ps_func_SS,23.4
flat,register_hold_wns_ps_func_SS,26.2
flat,clock_mean_ps_func_SS,581.2
flat,setup_wns_ps_func_FF,188.6
flat,setup_tns_ps_func_FF,0.0
flat,hold_wns_ps_func_FF,6.0
flat,hold_tns_ps_func_FF,0.0
flat,register_setup_wns_ps_func_FF,407.9
flat,register_hold_wns_ps_func_FF,11.0
flat,clock_mean_ps_func_FF,337.9
flat,setup_wns_ps_lanes_off_SS,29.0
flat,setup_tns_ps_lanes_off_SS,0.0
flat,hold_wns_ps_lanes_off_SS,10.6
flat,hold_tns_ps_lanes_off_SS,0.0
flat,register_setup_wns_ps_lanes_off_SS,38.2
flat,register_hold_wns_ps_lanes_off_SS,26.8
flat,clock_mean_ps_lanes_off_SS,550.3
flat,setup_wns_ps_lanes_off_FF,189.7
flat,setup_tns_ps_lanes_off_FF,0.0
flat,hold_wns_ps_lanes_off_FF,8.5
flat,hold_tns_ps_lanes_off_FF,0.0
flat,register_setup_wns_ps_lanes_off_FF,407.9
flat,register_hold_wns_ps_lanes_off_FF,12.1
flat,clock_mean_ps_lanes_off_FF,338.6
flat,setup_wns_ps_shift_SS,4394.7
flat,setup_tns_ps_shift_SS,0.0
flat,hold_wns_ps_shift_SS,12.2
flat,hold_tns_ps_shift_SS,0.0
flat,register_setup_wns_ps_shift_SS,9080.0
flat,register_hold_wns_ps_shift_SS,26.2
flat,clock_mean_ps_shift_SS,581.2
flat,setup_wns_ps_shift_FF,5667.4
flat,setup_tns_ps_shift_FF,0.0
flat,hold_wns_ps_shift_FF,6.0
flat,hold_tns_ps_shift_FF,0.0
flat,register_setup_wns_ps_shift_FF,9464.9
flat,register_hold_wns_ps_shift_FF,11.0
flat,clock_mean_ps_shift_FF,337.9
flat,verdict,pass
