name,figure,value
antenna_partition,bench_group_loop_cycles,18
antenna_partition,bench_tone_cycles,8
antenna_partition,bench_tone_latency_cycles,10
antenna_partition,bench_tone_latency_spread_cycles,0
antenna_partition,cell_area_um2,4134.7
antenna_partition,core_area_um2,15917.6
antenna_partition,die_area_um2,16191.7
antenna_partition,excepted_endpoints,60
antenna_partition,exceptions,6
antenna_partition,hold_slack_ns,0.009219
antenna_partition,max_delays_ns,0.904
antenna_partition,period_ns,0.90422
antenna_partition,power_mw,43.0989
antenna_partition,setup_slack_ns,0.016578
antenna_partition,synth_cells,26468
antenna_partition,timed_endpoints,15038
antenna_partition,wire_length_um,175368
precoder,bench_group_loop_cycles,18
precoder,bench_tone_cycles,8
precoder,bench_tone_latency_cycles,10
precoder,bench_tone_latency_spread_cycles,0
precoder,cell_area_um2,7033.51
precoder,core_area_um2,168344
precoder,die_area_um2,169605
precoder,excepted_endpoints,176
precoder,exceptions,8
precoder,hold_slack_ns,0.009217
precoder,max_delays_ns,0.904
precoder,period_ns,0.90422
precoder,power_mw,361.051
precoder,setup_slack_ns,0.04357
precoder,synth_cells,31670
precoder,timed_endpoints,32450
precoder,wire_length_um,838510
