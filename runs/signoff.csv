name,figure,value
ste_lane,bench_cycles,45304
ste_lane,bench_load_end_ns,393885
ste_lane,bench_load_start_ns,76.1
ste_lane,bench_point_cycles,2777.4
ste_lane,cell_area_um2,523050
ste_lane,core_area_um2,1.33993e+06
ste_lane,die_area_um2,1.38349e+06
ste_lane,excepted_endpoints,0
ste_lane,exceptions,6
ste_lane,hold_slack_ns,0.089664
ste_lane,period_ns,8.695
ste_lane,power_mw,36.1428
ste_lane,setup_slack_ns,1.45811
ste_lane,synth_cells,22906
ste_lane,timed_endpoints,33636
ste_lane,wire_length_um,1.62686e+06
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
ste_top,cell_area_um2,318890
ste_top,core_area_um2,1.05266e+07
ste_top,die_area_um2,1.13053e+07
ste_top,excepted_endpoints,770
ste_top,exceptions,18
ste_top,hold_slack_ns,0.099406
ste_top,max_delays_ns,8.695
ste_top,period_ns,8.695
ste_top,point_cycles_times_pes,35501.1
ste_top,power_mw,161.266
ste_top,setup_slack_ns,0.729496
ste_top,synth_cells,11874
ste_top,timed_endpoints,28198
ste_top,wire_length_um,3.26176e+06
ste_top_eco,bench_bist_cycles,10385
ste_top_eco,bench_cycles,45494
ste_top_eco,bench_idle_cycles,11305
ste_top_eco,bench_lane_pes,51
ste_top_eco,bench_load_end_ns,391602
ste_top_eco,bench_load_start_ns,37036.3
ste_top_eco,bench_partial_point_cycles,2805.4
ste_top_eco,bench_point_cycles,696.1
ste_top_eco,bench_zero_idle_cycles,9655
ste_top_eco,bench_zero_point_cycles,726.7
ste_top_eco,cell_area_um2,322707
ste_top_eco,core_area_um2,1.05266e+07
ste_top_eco,die_area_um2,1.13053e+07
ste_top_eco,excepted_endpoints,804
ste_top_eco,exceptions,18
ste_top_eco,hold_slack_ns,0.100697
ste_top_eco,max_delays_ns,8.695
ste_top_eco,period_ns,8.695
ste_top_eco,point_cycles_times_pes,35501.1
ste_top_eco,power_mw,161.468
ste_top_eco,setup_slack_ns,0.706256
ste_top_eco,synth_cells,12069
ste_top_eco,timed_endpoints,28425
ste_top_eco,wire_length_um,3.33583e+06
