name,figure,value
gunnlod_spb,bench_alternating_rate_pct,100
gunnlod_spb,bench_point_rate_pct,100
gunnlod_spb,bench_point_window_end_ns,40893.9
gunnlod_spb,bench_point_window_start_ns,19605
gunnlod_spb,bench_ready_use_pct,100
gunnlod_spb,cell_area_um2,1.42987e+06
gunnlod_spb,core_area_um2,3.57415e+06
gunnlod_spb,die_area_um2,3.65831e+06
gunnlod_spb,excepted_endpoints,2168
gunnlod_spb,exceptions,18
gunnlod_spb,hold_slack_ns,0.044547
gunnlod_spb,max_delays_ns,68.316
gunnlod_spb,period_ns,8.316
gunnlod_spb,power_mw,133.294
gunnlod_spb,setup_slack_ns,0.053616
gunnlod_spb,synth_cells,38938
gunnlod_spb,timed_endpoints,52796
gunnlod_spb,wire_length_um,5.53727e+06
