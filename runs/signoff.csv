name,figure,value
asq_lane,bench_cycles,15847
asq_lane,bench_dense_rows_per_cycle,0.9849
asq_lane,bench_fill_r_beats_per_cycle,0.825
asq_lane,bench_power_from_ns,11104.3
asq_lane,bench_power_to_ns,14213.4
asq_lane,bench_sparse_rows_per_cycle,1
asq_lane,bench_spill_producer_rows_per_cycle,0.401
asq_lane,bench_spill_w_beats_per_cycle,0.849
asq_lane,cell_area_um2,4345.15
asq_lane,core_area_um2,18415
asq_lane,die_area_um2,19005.9
asq_lane,excepted_endpoints,0
asq_lane,exceptions,1
asq_lane,hold_slack_ns,0.006432
asq_lane,period_ns,0.943
asq_lane,power_mw,40.0314
asq_lane,setup_slack_ns,0.117219
asq_lane,synth_cells,19063
asq_lane,timed_endpoints,38581
asq_lane,wire_length_um,223758
asq_top,bench_cycles,15847
asq_top,bench_dense_rows_per_cycle,0.9849
asq_top,bench_fill_r_beats_per_cycle,0.825
asq_top,bench_power_from_ns,11104.3
asq_top,bench_power_to_ns,14213.4
asq_top,bench_sparse_rows_per_cycle,1
asq_top,bench_spill_producer_rows_per_cycle,0.401
asq_top,bench_spill_w_beats_per_cycle,0.849
asq_top,cell_area_um2,9935.31
asq_top,core_area_um2,166131
asq_top,die_area_um2,169671
asq_top,excepted_endpoints,5432
asq_top,exceptions,22
asq_top,hold_slack_ns,0.008022
asq_top,max_delays_ns,18.943
asq_top,period_ns,0.943
asq_top,power_mw,204.693
asq_top,setup_slack_ns,0.019112
asq_top,synth_cells,41317
asq_top,timed_endpoints,107644
asq_top,wire_length_um,1.00114e+06
