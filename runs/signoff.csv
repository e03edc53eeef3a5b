name,figure,value
yawl_dlog,bench_gap_records_per_kcycle,2000
yawl_dlog,bench_records_per_kcycle,2000
yawl_dlog,bench_window_end_ns,22779
yawl_dlog,bench_window_start_ns,2779
yawl_dlog,cell_area_um2,9360.26
yawl_dlog,core_area_um2,32998
yawl_dlog,die_area_um2,33804
yawl_dlog,excepted_endpoints,5951
yawl_dlog,exceptions,11
yawl_dlog,hold_slack_ns,0.001017
yawl_dlog,max_delays_ns,1
yawl_dlog,period_ns,1
yawl_dlog,power_mw,121.852
yawl_dlog,setup_slack_ns,0.014543
yawl_dlog,synth_cells,49236
yawl_dlog,timed_endpoints,54870
yawl_dlog,wire_length_um,487996
yawl_dlog-eco,bench_gap_records_per_kcycle,2000
yawl_dlog-eco,bench_records_per_kcycle,2000
yawl_dlog-eco,bench_window_end_ns,22779
yawl_dlog-eco,bench_window_start_ns,2779
yawl_dlog-eco,cell_area_um2,9538.89
yawl_dlog-eco,core_area_um2,32998
yawl_dlog-eco,die_area_um2,33804
yawl_dlog-eco,eco_changed_cells_pct,8.2347
yawl_dlog-eco,excepted_endpoints,5951
yawl_dlog-eco,exceptions,11
yawl_dlog-eco,hold_slack_ns,0.000218
yawl_dlog-eco,max_delays_ns,1
yawl_dlog-eco,period_ns,1
yawl_dlog-eco,power_mw,122.042
yawl_dlog-eco,setup_slack_ns,0.002873
yawl_dlog-eco,synth_cells,49236
yawl_dlog-eco,timed_endpoints,54870
yawl_dlog-eco,wire_length_um,496100
