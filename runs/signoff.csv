name,figure,value
asq_lane,bench_cycles,15855
asq_lane,bench_dense_rows_per_cycle,1
asq_lane,bench_fill_r_beats_per_cycle,0.825
asq_lane,bench_power_from_ns,11104.3
asq_lane,bench_power_to_ns,14216.2
asq_lane,bench_sparse_rows_per_cycle,1
asq_lane,bench_spill_producer_rows_per_cycle,0.401
asq_lane,bench_spill_w_beats_per_cycle,0.849
asq_lane,cell_area_um2,4470.81
asq_lane,core_area_um2,18415
asq_lane,die_area_um2,19005.9
asq_lane,excepted_endpoints,0
asq_lane,exceptions,1
asq_lane,hold_slack_ns,0.009333
asq_lane,period_ns,0.943
asq_lane,power_mw,40.2959
asq_lane,setup_slack_ns,0.118911
asq_lane,synth_cells,19434
asq_lane,timed_endpoints,39289
asq_lane,wire_length_um,243852
asq_top,bench_cycles,15855
asq_top,bench_dense_rows_per_cycle,1
asq_top,bench_fill_r_beats_per_cycle,0.825
asq_top,bench_half_zero_rows_per_cycle,1
asq_top,bench_power_from_ns,11104.3
asq_top,bench_power_to_ns,14216.2
asq_top,bench_sparse_rows_per_cycle,1
asq_top,bench_spill_producer_rows_per_cycle,0.401
asq_top,bench_spill_w_beats_per_cycle,0.849
asq_top,cell_area_um2,10054.1
asq_top,core_area_um2,166131
asq_top,die_area_um2,169671
asq_top,excepted_endpoints,4142
asq_top,exceptions,24
asq_top,hold_slack_ns,0.002756
asq_top,max_delays_ns,18.943
asq_top,period_ns,0.943
asq_top,power_mw,206.812
asq_top,setup_slack_ns,0.032093
asq_top,synth_cells,41227
asq_top,timed_endpoints,108060
asq_top,wire_length_um,1.01988e+06
