name,figure,value
nairn_lane,bench_decode_latency_cycles,5
nairn_lane,bench_idle_end_ns,6482.18
nairn_lane,bench_idle_start_ns,4596.18
nairn_lane,bench_load_end_ns,3128.87
nairn_lane,bench_load_start_ns,299.874
nairn_lane,bench_rd_lines_per_kcycle,500
nairn_lane,bench_wr_lines_per_kcycle,500
nairn_lane,cell_area_um2,11330.9
nairn_lane,core_area_um2,20524
nairn_lane,die_area_um2,21811.7
nairn_lane,excepted_endpoints,0
nairn_lane,exceptions,8
nairn_lane,hold_slack_ns,0.001397
nairn_lane,period_ns,0.943
nairn_lane,power_mw,57.1624
nairn_lane,setup_slack_ns,-0.040228
nairn_lane,synth_cells,69130
nairn_lane,timed_endpoints,90004
nairn_lane,wire_length_um,678806
