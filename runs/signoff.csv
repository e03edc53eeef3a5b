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
