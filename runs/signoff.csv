name,figure,value
ste_lane,bench_cycles,45304
ste_lane,bench_load_end_ns,393885
ste_lane,bench_load_start_ns,76.1
ste_lane,bench_point_cycles,2777.4
ste_lane,cell_area_um2,532044
ste_lane,core_area_um2,1.33993e+06
ste_lane,die_area_um2,1.38349e+06
ste_lane,excepted_endpoints,0
ste_lane,exceptions,6
ste_lane,hold_slack_ns,0.090661
ste_lane,period_ns,8.695
ste_lane,power_mw,36.2431
ste_lane,setup_slack_ns,1.40049
ste_lane,synth_cells,22906
ste_lane,timed_endpoints,33636
ste_lane,wire_length_um,1.61803e+06
ste_top,bench_bist_cycles,10385
ste_top,bench_cycles,45494
ste_top,bench_idle_cycles,11305
ste_top,bench_lane_pes,51
ste_top,bench_load_end_ns,391602
ste_top,bench_load_start_ns,37036.3
ste_top,bench_partial_point_cycles,2805.4
ste_top,bench_point_cycles,696.1
ste_top,bench_zero_idle_cycles,9655
ste_top,bench_zero_point_cycles,726.7
ste_top,cell_area_um2,335851
ste_top,core_area_um2,9.88026e+06
ste_top,die_area_um2,1.04253e+07
ste_top,excepted_endpoints,808
ste_top,exceptions,18
ste_top,hold_slack_ns,0.077655
ste_top,max_delays_ns,8.695
ste_top,period_ns,8.695
ste_top,point_cycles_times_pes,35501.1
ste_top,power_mw,161.705
ste_top,setup_slack_ns,0.884154
ste_top,synth_cells,12066
ste_top,timed_endpoints,28349
ste_top,wire_length_um,3.20132e+06
