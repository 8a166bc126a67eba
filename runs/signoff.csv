name,figure,value
srch,bench_idle_end_ns,1.42326e+06
srch,bench_idle_start_ns,1.27858e+06
srch,bench_lanes,12
srch,bench_load_end_ns,1.27561e+06
srch,bench_load_start_ns,151064
srch,bench_update_latency_cycles,5689
srch,bench_window_cycles,5684
srch,cell_area_um2,675066
srch,core_area_um2,2.70383e+06
srch,die_area_um2,2.76179e+06
srch,excepted_endpoints,420
srch,exceptions,16
srch,hold_slack_ns,0.013474
srch,max_delays_ns,7.2338
srch,period_ns,7.2338
srch,power_mw,20.0781
srch,setup_slack_ns,0.533616
srch,synth_cells,31854
srch,timed_endpoints,36252
srch,update_overhead_cycles,227.667
srch,window_overhead_cycles,222.667
srch,wire_length_um,2.11059e+06
srch-eco,bench_idle_end_ns,1.42326e+06
srch-eco,bench_idle_start_ns,1.27858e+06
srch-eco,bench_lanes,12
srch-eco,bench_load_end_ns,1.27561e+06
srch-eco,bench_load_start_ns,151064
srch-eco,bench_update_latency_cycles,5689
srch-eco,bench_window_cycles,5684
srch-eco,cell_area_um2,676417
srch-eco,core_area_um2,2.70383e+06
srch-eco,die_area_um2,2.76179e+06
srch-eco,eco_cells_added_or_moved,172
srch-eco,excepted_endpoints,2660
srch-eco,exceptions,16
srch-eco,hold_slack_ns,0.013469
srch-eco,max_delays_ns,7.2338
srch-eco,period_ns,7.2338
srch-eco,power_mw,20.0802
srch-eco,setup_slack_ns,0.375429
srch-eco,synth_cells,31937
srch-eco,timed_endpoints,36258
srch-eco,update_overhead_cycles,227.667
srch-eco,window_overhead_cycles,222.667
srch-eco,wire_length_um,2.12214e+06
