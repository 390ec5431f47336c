name,figure,value
fowey_asu,bench_cycles,4229
fowey_asu,bench_first_result_latency,12
fowey_asu,bench_lanes,2
fowey_asu,bench_wide_line_cycles,32
fowey_asu,cell_area_um2,10331.5
fowey_asu,core_area_um2,30478
fowey_asu,die_area_um2,33708.8
fowey_asu,excepted_endpoints,27134
fowey_asu,exceptions,17
fowey_asu,hold_slack_ns,0.010645
fowey_asu,max_delays_ns,16
fowey_asu,period_ns,1
fowey_asu,power_mw,58.0499
fowey_asu,setup_slack_ns,0.062633
fowey_asu,synth_cells,55158
fowey_asu,timed_endpoints,67313
fowey_asu,wide_line_rate_excess,0
fowey_asu,wire_length_um,478422
fowey_asu_1100,bench_cycles,4252
fowey_asu_1100,bench_first_result_latency,12
fowey_asu_1100,bench_lanes,2
fowey_asu_1100,bench_wide_line_cycles,32
fowey_asu_1100,cell_area_um2,10451.4
fowey_asu_1100,core_area_um2,30478
fowey_asu_1100,die_area_um2,33708.8
fowey_asu_1100,excepted_endpoints,27216
fowey_asu_1100,exceptions,17
fowey_asu_1100,hold_slack_ns,0.006148
fowey_asu_1100,max_delays_ns,15.909
fowey_asu_1100,period_ns,0.909
fowey_asu_1100,power_mw,64.3769
fowey_asu_1100,setup_slack_ns,0.031134
fowey_asu_1100,synth_cells,55639
fowey_asu_1100,timed_endpoints,67508
fowey_asu_1100,wide_line_rate_excess,0
fowey_asu_1100,wire_length_um,492618
fowey_asu_3lane,bench_cycles,3034
fowey_asu_3lane,bench_first_result_latency,12
fowey_asu_3lane,bench_lanes,3
fowey_asu_3lane,bench_wide_line_cycles,22
fowey_asu_3lane,cell_area_um2,12390.4
fowey_asu_3lane,core_area_um2,37786.1
fowey_asu_3lane,die_area_um2,37895.6
fowey_asu_3lane,excepted_endpoints,29972
fowey_asu_3lane,exceptions,17
fowey_asu_3lane,hold_slack_ns,0.009288
fowey_asu_3lane,max_delays_ns,16
fowey_asu_3lane,period_ns,1
fowey_asu_3lane,power_mw,66.9075
fowey_asu_3lane,setup_slack_ns,0.086373
fowey_asu_3lane,synth_cells,68198
fowey_asu_3lane,timed_endpoints,74388
fowey_asu_3lane,wide_line_energy_pj,1075.97
fowey_asu_3lane,wide_line_rate_excess,0.666667
fowey_asu_3lane,wire_length_um,570183
fowey_asu_eco,bench_cycles,4229
fowey_asu_eco,bench_first_result_latency,12
fowey_asu_eco,bench_lanes,2
fowey_asu_eco,bench_wide_line_cycles,32
fowey_asu_eco,cell_area_um2,10331.5
fowey_asu_eco,core_area_um2,30478
fowey_asu_eco,die_area_um2,33708.8
fowey_asu_eco,excepted_endpoints,27146
fowey_asu_eco,exceptions,17
fowey_asu_eco,hold_slack_ns,0.009443
fowey_asu_eco,max_delays_ns,16
fowey_asu_eco,period_ns,1
fowey_asu_eco,power_mw,58.0712
fowey_asu_eco,setup_slack_ns,0.041123
fowey_asu_eco,synth_cells,55002
fowey_asu_eco,timed_endpoints,67333
fowey_asu_eco,wide_line_rate_excess,0
fowey_asu_eco,wire_length_um,480862
