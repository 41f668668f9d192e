name,figure,value
ste_lane,bench_bist_cycles,10385
ste_lane,bench_cycles,50892
ste_lane,bench_idle_cycles,12385
ste_lane,bench_lane_pes,51
ste_lane,bench_load_end_ns,440822
ste_lane,bench_load_start_ns,37036.3
ste_lane,bench_partial_point_cycles,2805.4
ste_lane,bench_point_cycles,677.6
ste_lane,bench_zero_idle_cycles,10967
ste_lane,bench_zero_point_cycles,705.9
ste_lane,cell_area_um2,552454
ste_lane,core_area_um2,1.40461e+06
ste_lane,die_area_um2,1.4492e+06
ste_lane,excepted_endpoints,0
ste_lane,exceptions,6
ste_lane,hold_slack_ns,0.121716
ste_lane,period_ns,8.695
ste_lane,power_mw,43.1017
ste_lane,setup_slack_ns,1.09457
ste_lane,synth_cells,26928
ste_lane,timed_endpoints,33627
ste_lane,wire_length_um,1.7272e+06
