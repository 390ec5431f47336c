name,figure,value
fowey_asu,bench_cycles,4229
fowey_asu,bench_first_result_latency,12
fowey_asu,bench_lanes,2
fowey_asu,bench_wide_line_cycles,32
fowey_asu,cell_area_um2,10271.7
fowey_asu,core_area_um2,30478
fowey_asu,die_area_um2,33708.8
fowey_asu,excepted_endpoints,27132
fowey_asu,exceptions,17
fowey_asu,hold_slack_ns,0.008629
fowey_asu,max_delays_ns,16
fowey_asu,period_ns,1
fowey_asu,power_mw,58.0296
fowey_asu,setup_slack_ns,0.068156
fowey_asu,synth_cells,55158
fowey_asu,timed_endpoints,67308
fowey_asu,wide_line_rate_excess,0
fowey_asu,wire_length_um,476919
