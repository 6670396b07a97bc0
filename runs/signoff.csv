name,figure,value
mlb,bench_first_beat_latency_cycles,8
mlb,bench_grant_to_beat_cycles,2
mlb,bench_intake_gbps,576
mlb,bench_loopback_gbps,576
mlb,cell_area_um2,7100.55
mlb,core_area_um2,17193.7
mlb,die_area_um2,18923.7
mlb,excepted_endpoints,318
mlb,exceptions,16
mlb,hold_slack_ns,0.003366
mlb,max_delays_ns,10.8667
mlb,period_ns,0.8889
mlb,power_mw,80.4775
mlb,setup_slack_ns,0.016196
mlb,synth_cells,30869
mlb,timed_endpoints,52109
mlb,wire_length_um,293658
mlb_compact,bench_first_beat_latency_cycles,8
mlb_compact,bench_grant_to_beat_cycles,2
mlb_compact,bench_intake_gbps,576
mlb_compact,bench_loopback_gbps,576
mlb_compact,cell_area_um2,7092.48
mlb_compact,core_area_um2,14458.8
mlb_compact,die_area_um2,15830.7
mlb_compact,excepted_endpoints,318
mlb_compact,exceptions,16
mlb_compact,hold_slack_ns,0.005027
mlb_compact,max_delays_ns,10.8667
mlb_compact,period_ns,0.8889
mlb_compact,power_mw,80.8859
mlb_compact,setup_slack_ns,0.019095
mlb_compact,synth_cells,30673
mlb_compact,timed_endpoints,52109
mlb_compact,wire_length_um,260073
mlb_compact_eco,bench_first_beat_latency_cycles,8
mlb_compact_eco,bench_grant_to_beat_cycles,2
mlb_compact_eco,bench_intake_gbps,576
mlb_compact_eco,bench_loopback_gbps,576
mlb_compact_eco,cell_area_um2,7092.48
mlb_compact_eco,core_area_um2,14458.8
mlb_compact_eco,die_area_um2,15830.7
mlb_compact_eco,excepted_endpoints,318
mlb_compact_eco,exceptions,16
mlb_compact_eco,hold_slack_ns,0.005027
mlb_compact_eco,max_delays_ns,10.8667
mlb_compact_eco,period_ns,0.8889
mlb_compact_eco,power_mw,80.8861
mlb_compact_eco,setup_slack_ns,0.01895
mlb_compact_eco,synth_cells,30676
mlb_compact_eco,timed_endpoints,52109
mlb_compact_eco,wire_length_um,260256
mlb_deep,bench_first_beat_latency_cycles,8
mlb_deep,bench_grant_to_beat_cycles,2
mlb_deep,bench_intake_gbps,640
mlb_deep,bench_loopback_gbps,640
mlb_deep,cell_area_um2,7569.21
mlb_deep,core_area_um2,22887.1
mlb_deep,die_area_um2,24779.6
mlb_deep,excepted_endpoints,318
mlb_deep,exceptions,16
mlb_deep,hold_slack_ns,0.00285
mlb_deep,max_delays_ns,10.6
mlb_deep,period_ns,0.8
mlb_deep,power_mw,140.829
mlb_deep,setup_slack_ns,0.013569
mlb_deep,synth_cells,33499
mlb_deep,timed_endpoints,55555
mlb_deep,wire_length_um,331993
mlb_eco,bench_first_beat_latency_cycles,8
mlb_eco,bench_grant_to_beat_cycles,2
mlb_eco,bench_intake_gbps,576
mlb_eco,bench_loopback_gbps,576
mlb_eco,cell_area_um2,7100.59
mlb_eco,core_area_um2,17193.7
mlb_eco,die_area_um2,18923.7
mlb_eco,excepted_endpoints,318
mlb_eco,exceptions,16
mlb_eco,hold_slack_ns,0.003366
mlb_eco,max_delays_ns,10.8667
mlb_eco,period_ns,0.8889
mlb_eco,power_mw,80.4776
mlb_eco,setup_slack_ns,0.016197
mlb_eco,synth_cells,30673
mlb_eco,timed_endpoints,52109
mlb_eco,wire_length_um,293694
mlb_fast,bench_first_beat_latency_cycles,8
mlb_fast,bench_grant_to_beat_cycles,2
mlb_fast,bench_intake_gbps,640
mlb_fast,bench_loopback_gbps,640
mlb_fast,cell_area_um2,7158.55
mlb_fast,core_area_um2,17193.7
mlb_fast,die_area_um2,18923.7
mlb_fast,excepted_endpoints,318
mlb_fast,exceptions,16
mlb_fast,hold_slack_ns,0.005148
mlb_fast,max_delays_ns,10.6
mlb_fast,period_ns,0.8
mlb_fast,power_mw,89.4371
mlb_fast,setup_slack_ns,0.019589
mlb_fast,synth_cells,31207
mlb_fast,timed_endpoints,52141
mlb_fast,wire_length_um,296691
mlb_lp,bench_first_beat_latency_cycles,8
mlb_lp,bench_grant_to_beat_cycles,2
mlb_lp,bench_intake_gbps,640
mlb_lp,bench_loopback_gbps,640
mlb_lp,cell_area_um2,7184.46
mlb_lp,core_area_um2,17193.7
mlb_lp,die_area_um2,18923.7
mlb_lp,excepted_endpoints,318
mlb_lp,exceptions,16
mlb_lp,hold_slack_ns,0.005112
mlb_lp,max_delays_ns,10.6
mlb_lp,period_ns,0.8
mlb_lp,power_mw,79.3709
mlb_lp,setup_slack_ns,0.015779
mlb_lp,synth_cells,31991
mlb_lp,timed_endpoints,52222
mlb_lp,wire_length_um,297040
