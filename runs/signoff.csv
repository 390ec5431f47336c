name,figure,value
fowey_asu,bench_cycles,4094
fowey_asu,bench_first_result_latency,12
fowey_asu,bench_lanes,2
fowey_asu,bench_wide_line_cycles,32
fowey_asu,cell_area_um2,11761.4
fowey_asu,core_area_um2,30478
fowey_asu,die_area_um2,33708.8
fowey_asu,excepted_endpoints,27834
fowey_asu,exceptions,17
fowey_asu,hold_slack_ns,0.010959
fowey_asu,max_delays_ns,16
fowey_asu,period_ns,1
fowey_asu,power_mw,61.2395
fowey_asu,setup_slack_ns,0.066314
fowey_asu,synth_cells,65139
fowey_asu,timed_endpoints,69187
fowey_asu,wide_line_rate_excess,0
fowey_asu,wire_length_um,531563
fowey_asu_eco,bench_cycles,4094
fowey_asu_eco,bench_first_result_latency,12
fowey_asu_eco,bench_lanes,2
fowey_asu_eco,bench_wide_line_cycles,32
fowey_asu_eco,cell_area_um2,11761.4
fowey_asu_eco,core_area_um2,30478
fowey_asu_eco,die_area_um2,33708.8
fowey_asu_eco,excepted_endpoints,27846
fowey_asu_eco,exceptions,17
fowey_asu_eco,hold_slack_ns,0.009576
fowey_asu_eco,max_delays_ns,16
fowey_asu_eco,period_ns,1
fowey_asu_eco,power_mw,61.2589
fowey_asu_eco,setup_slack_ns,0.020664
fowey_asu_eco,synth_cells,65428
fowey_asu_eco,timed_endpoints,69207
fowey_asu_eco,wide_line_rate_excess,0
fowey_asu_eco,wire_length_um,533980
fowey_asu_1100,bench_cycles,4114
fowey_asu_1100,bench_first_result_latency,12
fowey_asu_1100,bench_lanes,2
fowey_asu_1100,bench_wide_line_cycles,32
fowey_asu_1100,cell_area_um2,11918.3
fowey_asu_1100,core_area_um2,30478
fowey_asu_1100,die_area_um2,33708.8
fowey_asu_1100,excepted_endpoints,27914
fowey_asu_1100,exceptions,17
fowey_asu_1100,hold_slack_ns,0.00878
fowey_asu_1100,max_delays_ns,15.909
fowey_asu_1100,period_ns,0.909
fowey_asu_1100,power_mw,67.8222
fowey_asu_1100,setup_slack_ns,0.019
fowey_asu_1100,synth_cells,65677
fowey_asu_1100,timed_endpoints,69377
fowey_asu_1100,wide_line_rate_excess,0
fowey_asu_1100,wire_length_um,539015
fowey_asu_3lane,bench_cycles,2904
fowey_asu_3lane,bench_first_result_latency,12
fowey_asu_3lane,bench_lanes,3
fowey_asu_3lane,bench_wide_line_cycles,22
fowey_asu_3lane,cell_area_um2,14530.8
fowey_asu_3lane,core_area_um2,37786.1
fowey_asu_3lane,die_area_um2,37895.6
fowey_asu_3lane,excepted_endpoints,30954
fowey_asu_3lane,exceptions,17
fowey_asu_3lane,hold_slack_ns,0.008573
fowey_asu_3lane,max_delays_ns,16
fowey_asu_3lane,period_ns,1
fowey_asu_3lane,power_mw,72.2688
fowey_asu_3lane,setup_slack_ns,0.076051
fowey_asu_3lane,synth_cells,84505
fowey_asu_3lane,timed_endpoints,77029
fowey_asu_3lane,wide_line_energy_pj,1193.91
fowey_asu_3lane,wide_line_rate_excess,0.666667
fowey_asu_3lane,wire_length_um,626531
