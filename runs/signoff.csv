name,figure,value
nairn_lane,bench_decode_latency_cycles,5
nairn_lane,bench_idle_end_ns,6482.18
nairn_lane,bench_idle_start_ns,4596.18
nairn_lane,bench_load_end_ns,3128.87
nairn_lane,bench_load_start_ns,299.874
nairn_lane,bench_rd_lines_per_kcycle,500
nairn_lane,bench_wr_lines_per_kcycle,500
nairn_lane,cell_area_um2,11454.4
nairn_lane,core_area_um2,23467
nairn_lane,die_area_um2,24825.7
nairn_lane,excepted_endpoints,0
nairn_lane,exceptions,8
nairn_lane,hold_slack_ns,0.000308
nairn_lane,period_ns,0.943
nairn_lane,power_mw,57.446
nairn_lane,setup_slack_ns,0.013081
nairn_lane,synth_cells,69495
nairn_lane,timed_endpoints,90022
nairn_lane,wire_length_um,676438
nairn_lce,bench_decode_latency_cycles,7
nairn_lce,bench_drain_lines_per_kcycle,1000
nairn_lce,bench_idle_end_ns,5375.81
nairn_lce,bench_idle_start_ns,3489.81
nairn_lce,bench_load_end_ns,3449.26
nairn_lce,bench_load_start_ns,620.259
nairn_lce,bench_mbist_cycles,2568
nairn_lce,bench_random_wr_lines_per_kcycle,993
nairn_lce,bench_rd_lines_per_kcycle,1000
nairn_lce,bench_wr_lines_per_kcycle,1000
nairn_lce,cell_area_um2,10707.7
nairn_lce,core_area_um2,165105
nairn_lce,die_area_um2,167024
nairn_lce,excepted_endpoints,410
nairn_lce,exceptions,15
nairn_lce,hold_slack_ns,0.001046
nairn_lce,max_delays_ns,12.829
nairn_lce,period_ns,0.943
nairn_lce,power_mw,303.688
nairn_lce,setup_slack_ns,-0.030841
nairn_lce,synth_cells,43843
nairn_lce,timed_endpoints,113012
nairn_lce,wire_length_um,1.21724e+06
