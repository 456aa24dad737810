name,figure,value
gunnlod_spb,bench_alternating_rate_pct,100
gunnlod_spb,bench_dropped_gap_stream_pct,100
gunnlod_spb,bench_empty_gap_stream_pct,100
gunnlod_spb,bench_lane_lead_rate_pct,100
gunnlod_spb,bench_lane_mix_rate_pct,100
gunnlod_spb,bench_narrow_bank_stream_pct,100
gunnlod_spb,bench_point_rate_pct,100
gunnlod_spb,bench_point_window_end_ns,40952.1
gunnlod_spb,bench_point_window_start_ns,19663.2
gunnlod_spb,bench_ready_use_pct,100
gunnlod_spb,bench_single_cluster_rate_pct,100
gunnlod_spb,bench_small_module_rate_pct,100
gunnlod_spb,bench_uniform_size_rate_pct,100.18
gunnlod_spb,bench_wide_bank_stream_pct,100
gunnlod_spb,bench_wide_lead_13_rate_pct,100
gunnlod_spb,bench_wide_lead_20_rate_pct,100.16
gunnlod_spb,bench_wide_lead_mixed_rate_pct,100
gunnlod_spb,bench_wide_mix_rate_pct,99.67
gunnlod_spb,cell_area_um2,1.66446e+06
gunnlod_spb,core_area_um2,3.57415e+06
gunnlod_spb,die_area_um2,3.65831e+06
gunnlod_spb,excepted_endpoints,2350
gunnlod_spb,exceptions,18
gunnlod_spb,hold_slack_ns,0.015732
gunnlod_spb,max_delays_ns,68.316
gunnlod_spb,period_ns,8.316
gunnlod_spb,power_mw,144.486
gunnlod_spb,setup_slack_ns,0.100221
gunnlod_spb,synth_cells,44237
gunnlod_spb,timed_endpoints,59080
gunnlod_spb,wire_length_um,6.04254e+06
