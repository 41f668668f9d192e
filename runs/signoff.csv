name,figure,value
ste_lane,bench_bist_cycles,10385
ste_lane,bench_cycles,45232
ste_lane,bench_idle_cycles,11305
ste_lane,bench_lane_pes,51
ste_lane,bench_load_end_ns,391602
ste_lane,bench_load_start_ns,37036.3
ste_lane,bench_partial_point_cycles,2805.4
ste_lane,bench_point_cycles,696.1
ste_lane,bench_zero_idle_cycles,9655
ste_lane,bench_zero_point_cycles,726.7
ste_lane,cell_area_um2,553953
ste_lane,core_area_um2,1.40461e+06
ste_lane,die_area_um2,1.4492e+06
ste_lane,excepted_endpoints,0
ste_lane,exceptions,6
ste_lane,hold_slack_ns,0.108093
ste_lane,period_ns,8.695
ste_lane,power_mw,43.8657
ste_lane,setup_slack_ns,1.20885
ste_lane,synth_cells,26928
ste_lane,timed_endpoints,33627
ste_lane,wire_length_um,1.72975e+06
ste_top,bench_bist_cycles,10385
ste_top,bench_cycles,45232
ste_top,bench_idle_cycles,11305
ste_top,bench_lane_pes,51
ste_top,bench_load_end_ns,391602
ste_top,bench_load_start_ns,37036.3
ste_top,bench_partial_point_cycles,2805.4
ste_top,bench_point_cycles,696.1
ste_top,bench_zero_idle_cycles,9655
ste_top,bench_zero_point_cycles,726.7
ste_top,cell_area_um2,320470
ste_top,core_area_um2,1.07717e+07
ste_top,die_area_um2,1.15592e+07
ste_top,excepted_endpoints,770
ste_top,exceptions,18
ste_top,hold_slack_ns,0.117647
ste_top,max_delays_ns,8.695
ste_top,period_ns,8.695
ste_top,point_cycles_times_pes,35501.1
ste_top,power_mw,191.494
ste_top,setup_slack_ns,0.688235
ste_top,synth_cells,11874
ste_top,timed_endpoints,28198
ste_top,wire_length_um,3.29023e+06
