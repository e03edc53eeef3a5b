name,figure,value
yawl_dlog,bench_gap_records_per_kcycle,2000
yawl_dlog,bench_records_per_kcycle,2000
yawl_dlog,bench_window_end_ns,22779
yawl_dlog,bench_window_start_ns,2779
yawl_dlog,cell_area_um2,8460.58
yawl_dlog,core_area_um2,32998
yawl_dlog,die_area_um2,33804
yawl_dlog,excepted_endpoints,7709
yawl_dlog,exceptions,11
yawl_dlog,hold_slack_ns,0.00521
yawl_dlog,max_delays_ns,11
yawl_dlog,period_ns,1
yawl_dlog,power_mw,120.55
yawl_dlog,setup_slack_ns,0.012286
yawl_dlog,synth_cells,49450
yawl_dlog,timed_endpoints,67962
yawl_dlog,wire_length_um,495532
yawl_dlog-eco,bench_gap_records_per_kcycle,2000
yawl_dlog-eco,bench_records_per_kcycle,2000
yawl_dlog-eco,bench_window_end_ns,22779
yawl_dlog-eco,bench_window_start_ns,2779
yawl_dlog-eco,cell_area_um2,8627.7
yawl_dlog-eco,core_area_um2,32998
yawl_dlog-eco,die_area_um2,33804
yawl_dlog-eco,eco_changed_cells_pct,9.18863
yawl_dlog-eco,excepted_endpoints,7709
yawl_dlog-eco,exceptions,11
yawl_dlog-eco,hold_slack_ns,0.003085
yawl_dlog-eco,max_delays_ns,11
yawl_dlog-eco,period_ns,1
yawl_dlog-eco,power_mw,120.741
yawl_dlog-eco,setup_slack_ns,-0.019168
yawl_dlog-eco,synth_cells,49450
yawl_dlog-eco,timed_endpoints,67962
yawl_dlog-eco,wire_length_um,505198
