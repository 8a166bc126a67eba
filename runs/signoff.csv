name,figure,value
srch,bench_idle_end_ns,1.42326e+06
srch,bench_idle_start_ns,1.27858e+06
srch,bench_lanes,12
srch,bench_load_end_ns,1.27561e+06
srch,bench_load_start_ns,151064
srch,bench_update_latency_cycles,5689
srch,bench_window_cycles,5684
srch,cell_area_um2,695042
srch,core_area_um2,2.73548e+06
srch,die_area_um2,2.79379e+06
srch,excepted_endpoints,224
srch,exceptions,16
srch,hold_slack_ns,0.067978
srch,max_delays_ns,7.2338
srch,period_ns,7.2338
srch,power_mw,20.3559
srch,setup_slack_ns,0.969612
srch,synth_cells,32268
srch,timed_endpoints,36798
srch,update_overhead_cycles,227.667
srch,window_overhead_cycles,222.667
srch,wire_length_um,2.56461e+06
srch-eco,bench_idle_end_ns,1.42326e+06
srch-eco,bench_idle_start_ns,1.27858e+06
srch-eco,bench_lanes,12
srch-eco,bench_load_end_ns,1.27561e+06
srch-eco,bench_load_start_ns,151064
srch-eco,bench_update_latency_cycles,5689
srch-eco,bench_window_cycles,5684
srch-eco,cell_area_um2,695042
srch-eco,core_area_um2,2.73548e+06
srch-eco,die_area_um2,2.79379e+06
srch-eco,eco_cells_added_or_moved,0
srch-eco,eco_cells_changed,0
srch-eco,excepted_endpoints,228
srch-eco,exceptions,16
srch-eco,hold_slack_ns,0.067979
srch-eco,max_delays_ns,7.2338
srch-eco,period_ns,7.2338
srch-eco,power_mw,20.3577
srch-eco,setup_slack_ns,0.969633
srch-eco,synth_cells,32504
srch-eco,timed_endpoints,36802
srch-eco,update_overhead_cycles,227.667
srch-eco,window_overhead_cycles,222.667
srch-eco,wire_length_um,2.57324e+06
srch_column,bench_idle_end_ns,1.42326e+06
srch_column,bench_idle_start_ns,1.27858e+06
srch_column,bench_lanes,12
srch_column,bench_load_end_ns,1.27561e+06
srch_column,bench_load_start_ns,151064
srch_column,bench_update_latency_cycles,5689
srch_column,bench_window_cycles,5684
srch_column,cell_area_um2,701716
srch_column,core_area_um2,2.72915e+06
srch_column,die_area_um2,2.79133e+06
srch_column,excepted_endpoints,224
srch_column,exceptions,16
srch_column,hold_slack_ns,0.058226
srch_column,max_delays_ns,7.2338
srch_column,period_ns,7.2338
srch_column,power_mw,20.3879
srch_column,setup_slack_ns,0.820069
srch_column,synth_cells,32724
srch_column,timed_endpoints,36786
srch_column,update_overhead_cycles,227.667
srch_column,window_overhead_cycles,222.667
srch_column,wire_length_um,2.54005e+06
srch_column-eco,bench_idle_end_ns,1.42326e+06
srch_column-eco,bench_idle_start_ns,1.27858e+06
srch_column-eco,bench_lanes,12
srch_column-eco,bench_load_end_ns,1.27561e+06
srch_column-eco,bench_load_start_ns,151064
srch_column-eco,bench_update_latency_cycles,5689
srch_column-eco,bench_window_cycles,5684
srch_column-eco,cell_area_um2,701716
srch_column-eco,core_area_um2,2.72915e+06
srch_column-eco,die_area_um2,2.79133e+06
srch_column-eco,eco_cells_added_or_moved,0
srch_column-eco,eco_cells_changed,0
srch_column-eco,excepted_endpoints,228
srch_column-eco,exceptions,16
srch_column-eco,hold_slack_ns,0.058226
srch_column-eco,max_delays_ns,7.2338
srch_column-eco,period_ns,7.2338
srch_column-eco,power_mw,20.3893
srch_column-eco,setup_slack_ns,0.82004
srch_column-eco,synth_cells,32608
srch_column-eco,timed_endpoints,36790
srch_column-eco,update_overhead_cycles,227.667
srch_column-eco,window_overhead_cycles,222.667
srch_column-eco,wire_length_um,2.54932e+06
srch_column_fast,bench_idle_end_ns,1.28103e+06
srch_column_fast,bench_idle_start_ns,1.15083e+06
srch_column_fast,bench_lanes,12
srch_column_fast,bench_load_end_ns,1.14806e+06
srch_column_fast,bench_load_start_ns,136062
srch_column_fast,bench_update_latency_cycles,5689
srch_column_fast,bench_window_cycles,5684
srch_column_fast,cell_area_um2,701716
srch_column_fast,core_area_um2,2.72915e+06
srch_column_fast,die_area_um2,2.79133e+06
srch_column_fast,excepted_endpoints,224
srch_column_fast,exceptions,16
srch_column_fast,hold_slack_ns,0.058226
srch_column_fast,max_delays_ns,6.5104
srch_column_fast,period_ns,6.5104
srch_column_fast,power_mw,22.6227
srch_column_fast,setup_slack_ns,0.096669
srch_column_fast,synth_cells,32724
srch_column_fast,timed_endpoints,36786
srch_column_fast,update_overhead_cycles,227.667
srch_column_fast,window_overhead_cycles,222.667
srch_column_fast,wire_length_um,2.54005e+06
srch_column_fast-eco,bench_idle_end_ns,1.28103e+06
srch_column_fast-eco,bench_idle_start_ns,1.15083e+06
srch_column_fast-eco,bench_lanes,12
srch_column_fast-eco,bench_load_end_ns,1.14806e+06
srch_column_fast-eco,bench_load_start_ns,136062
srch_column_fast-eco,bench_update_latency_cycles,5689
srch_column_fast-eco,bench_window_cycles,5684
srch_column_fast-eco,cell_area_um2,701716
srch_column_fast-eco,core_area_um2,2.72915e+06
srch_column_fast-eco,die_area_um2,2.79133e+06
srch_column_fast-eco,eco_cells_added_or_moved,0
srch_column_fast-eco,eco_cells_changed,0
srch_column_fast-eco,excepted_endpoints,228
srch_column_fast-eco,exceptions,16
srch_column_fast-eco,hold_slack_ns,0.058226
srch_column_fast-eco,max_delays_ns,6.5104
srch_column_fast-eco,period_ns,6.5104
srch_column_fast-eco,power_mw,22.6241
srch_column_fast-eco,setup_slack_ns,0.09664
srch_column_fast-eco,synth_cells,32608
srch_column_fast-eco,timed_endpoints,36790
srch_column_fast-eco,update_overhead_cycles,227.667
srch_column_fast-eco,window_overhead_cycles,222.667
srch_column_fast-eco,wire_length_um,2.54932e+06
srch_deep,bench_idle_end_ns,1.42326e+06
srch_deep,bench_idle_start_ns,1.27858e+06
srch_deep,bench_lanes,12
srch_deep,bench_load_end_ns,1.27562e+06
srch_deep,bench_load_start_ns,151064
srch_deep,bench_update_latency_cycles,5691
srch_deep,bench_window_cycles,5686
srch_deep,cell_area_um2,709216
srch_deep,core_area_um2,2.61068e+06
srch_deep,die_area_um2,2.66764e+06
srch_deep,excepted_endpoints,736
srch_deep,exceptions,18
srch_deep,hold_slack_ns,0.066762
srch_deep,max_delays_ns,7.2338
srch_deep,multicycles,3
srch_deep,period_ns,7.2338
srch_deep,power_mw,20.5777
srch_deep,setup_slack_ns,0.834866
srch_deep,synth_cells,33476
srch_deep,timed_endpoints,37046
srch_deep,update_overhead_cycles,229.667
srch_deep,window_overhead_cycles,224.667
srch_deep,wire_length_um,2.46348e+06
srch_deep-eco,bench_idle_end_ns,1.42326e+06
srch_deep-eco,bench_idle_start_ns,1.27858e+06
srch_deep-eco,bench_lanes,12
srch_deep-eco,bench_load_end_ns,1.27562e+06
srch_deep-eco,bench_load_start_ns,151064
srch_deep-eco,bench_update_latency_cycles,5691
srch_deep-eco,bench_window_cycles,5686
srch_deep-eco,cell_area_um2,709216
srch_deep-eco,core_area_um2,2.61068e+06
srch_deep-eco,die_area_um2,2.66764e+06
srch_deep-eco,eco_cells_added_or_moved,0
srch_deep-eco,eco_cells_changed,0
srch_deep-eco,excepted_endpoints,740
srch_deep-eco,exceptions,18
srch_deep-eco,hold_slack_ns,0.066762
srch_deep-eco,max_delays_ns,7.2338
srch_deep-eco,multicycles,3
srch_deep-eco,period_ns,7.2338
srch_deep-eco,power_mw,20.5789
srch_deep-eco,setup_slack_ns,0.834866
srch_deep-eco,synth_cells,33861
srch_deep-eco,timed_endpoints,37050
srch_deep-eco,update_overhead_cycles,229.667
srch_deep-eco,window_overhead_cycles,224.667
srch_deep-eco,wire_length_um,2.47248e+06
srch_deep_fast,bench_idle_end_ns,1.28103e+06
srch_deep_fast,bench_idle_start_ns,1.15083e+06
srch_deep_fast,bench_lanes,12
srch_deep_fast,bench_load_end_ns,1.14807e+06
srch_deep_fast,bench_load_start_ns,136062
srch_deep_fast,bench_update_latency_cycles,5691
srch_deep_fast,bench_window_cycles,5686
srch_deep_fast,cell_area_um2,709216
srch_deep_fast,core_area_um2,2.61068e+06
srch_deep_fast,die_area_um2,2.66764e+06
srch_deep_fast,excepted_endpoints,736
srch_deep_fast,exceptions,18
srch_deep_fast,hold_slack_ns,0.066762
srch_deep_fast,max_delays_ns,6.5104
srch_deep_fast,multicycles,3
srch_deep_fast,period_ns,6.5104
srch_deep_fast,power_mw,22.8399
srch_deep_fast,setup_slack_ns,0.128479
srch_deep_fast,synth_cells,33476
srch_deep_fast,timed_endpoints,37046
srch_deep_fast,update_overhead_cycles,229.667
srch_deep_fast,window_overhead_cycles,224.667
srch_deep_fast,wire_length_um,2.46348e+06
srch_deep_fast-eco,bench_idle_end_ns,1.28103e+06
srch_deep_fast-eco,bench_idle_start_ns,1.15083e+06
srch_deep_fast-eco,bench_lanes,12
srch_deep_fast-eco,bench_load_end_ns,1.14807e+06
srch_deep_fast-eco,bench_load_start_ns,136062
srch_deep_fast-eco,bench_update_latency_cycles,5691
srch_deep_fast-eco,bench_window_cycles,5686
srch_deep_fast-eco,cell_area_um2,709216
srch_deep_fast-eco,core_area_um2,2.61068e+06
srch_deep_fast-eco,die_area_um2,2.66764e+06
srch_deep_fast-eco,eco_cells_added_or_moved,0
srch_deep_fast-eco,eco_cells_changed,0
srch_deep_fast-eco,excepted_endpoints,740
srch_deep_fast-eco,exceptions,18
srch_deep_fast-eco,hold_slack_ns,0.066762
srch_deep_fast-eco,max_delays_ns,6.5104
srch_deep_fast-eco,multicycles,3
srch_deep_fast-eco,period_ns,6.5104
srch_deep_fast-eco,power_mw,22.8411
srch_deep_fast-eco,setup_slack_ns,0.128479
srch_deep_fast-eco,synth_cells,33861
srch_deep_fast-eco,timed_endpoints,37050
srch_deep_fast-eco,update_overhead_cycles,229.667
srch_deep_fast-eco,window_overhead_cycles,224.667
srch_deep_fast-eco,wire_length_um,2.47248e+06
srch_fast,bench_idle_end_ns,1.28103e+06
srch_fast,bench_idle_start_ns,1.15083e+06
srch_fast,bench_lanes,12
srch_fast,bench_load_end_ns,1.14806e+06
srch_fast,bench_load_start_ns,136062
srch_fast,bench_update_latency_cycles,5689
srch_fast,bench_window_cycles,5684
srch_fast,cell_area_um2,695042
srch_fast,core_area_um2,2.73548e+06
srch_fast,die_area_um2,2.79379e+06
srch_fast,excepted_endpoints,224
srch_fast,exceptions,16
srch_fast,hold_slack_ns,0.067978
srch_fast,max_delays_ns,6.5104
srch_fast,period_ns,6.5104
srch_fast,power_mw,22.5953
srch_fast,setup_slack_ns,0.263226
srch_fast,synth_cells,32268
srch_fast,timed_endpoints,36798
srch_fast,update_overhead_cycles,227.667
srch_fast,window_overhead_cycles,222.667
srch_fast,wire_length_um,2.56461e+06
srch_fast-eco,bench_idle_end_ns,1.28103e+06
srch_fast-eco,bench_idle_start_ns,1.15083e+06
srch_fast-eco,bench_lanes,12
srch_fast-eco,bench_load_end_ns,1.14806e+06
srch_fast-eco,bench_load_start_ns,136062
srch_fast-eco,bench_update_latency_cycles,5689
srch_fast-eco,bench_window_cycles,5684
srch_fast-eco,cell_area_um2,695042
srch_fast-eco,core_area_um2,2.73548e+06
srch_fast-eco,die_area_um2,2.79379e+06
srch_fast-eco,eco_cells_added_or_moved,0
srch_fast-eco,eco_cells_changed,0
srch_fast-eco,excepted_endpoints,228
srch_fast-eco,exceptions,16
srch_fast-eco,hold_slack_ns,0.067979
srch_fast-eco,max_delays_ns,6.5104
srch_fast-eco,period_ns,6.5104
srch_fast-eco,power_mw,22.5972
srch_fast-eco,setup_slack_ns,0.263247
srch_fast-eco,synth_cells,32504
srch_fast-eco,timed_endpoints,36802
srch_fast-eco,update_overhead_cycles,227.667
srch_fast-eco,window_overhead_cycles,222.667
srch_fast-eco,wire_length_um,2.57324e+06
