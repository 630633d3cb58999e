name,figure,value
mataro_hb,bench_copy_bytes_per_cycle,7.98
mataro_hb,bench_literal_bytes_per_cycle,8
mataro_hb,bench_mixed_bytes_per_cycle,8
mataro_hb,bench_token_latency_cycles,7
mataro_hb,cell_area_um2,4502.83
mataro_hb,core_area_um2,39811.6
mataro_hb,die_area_um2,41914.8
mataro_hb,excepted_endpoints,20
mataro_hb,exceptions,5
mataro_hb,hold_slack_ns,0.010628
mataro_hb,max_delays_ns,0.8889
mataro_hb,period_ns,0.8889
mataro_hb,power_mw,54.2721
mataro_hb,setup_slack_ns,0.053623
mataro_hb,synth_cells,25728
mataro_hb,timed_endpoints,26543
mataro_hb,wire_length_um,308758
mataro_hb_1250,bench_copy_bytes_per_cycle,7.98
mataro_hb_1250,bench_literal_bytes_per_cycle,8
mataro_hb_1250,bench_mixed_bytes_per_cycle,8
mataro_hb_1250,bench_token_latency_cycles,7
mataro_hb_1250,cell_area_um2,4496.4
mataro_hb_1250,core_area_um2,39811.6
mataro_hb_1250,die_area_um2,41914.8
mataro_hb_1250,excepted_endpoints,20
mataro_hb_1250,exceptions,5
mataro_hb_1250,hold_slack_ns,0.010546
mataro_hb_1250,max_delays_ns,0.8
mataro_hb_1250,period_ns,0.8
mataro_hb_1250,power_mw,59.9482
mataro_hb_1250,setup_slack_ns,0.020372
mataro_hb_1250,synth_cells,25367
mataro_hb_1250,timed_endpoints,26543
mataro_hb_1250,wire_length_um,308418
mataro_hb_1250_strip,bench_copy_bytes_per_cycle,7.98
mataro_hb_1250_strip,bench_literal_bytes_per_cycle,8
mataro_hb_1250_strip,bench_mixed_bytes_per_cycle,8
mataro_hb_1250_strip,bench_token_latency_cycles,7
mataro_hb_1250_strip,cell_area_um2,4510.91
mataro_hb_1250_strip,core_area_um2,38871.9
mataro_hb_1250_strip,die_area_um2,40953
mataro_hb_1250_strip,excepted_endpoints,20
mataro_hb_1250_strip,exceptions,5
mataro_hb_1250_strip,hold_slack_ns,0.010506
mataro_hb_1250_strip,max_delays_ns,0.8
mataro_hb_1250_strip,period_ns,0.8
mataro_hb_1250_strip,power_mw,60.0402
mataro_hb_1250_strip,setup_slack_ns,0.020439
mataro_hb_1250_strip,synth_cells,25367
mataro_hb_1250_strip,timed_endpoints,26543
mataro_hb_1250_strip,wire_length_um,318616
mataro_hb_narrow,bench_copy_bytes_per_cycle,7.98
mataro_hb_narrow,bench_literal_bytes_per_cycle,8
mataro_hb_narrow,bench_mixed_bytes_per_cycle,8
mataro_hb_narrow,bench_token_latency_cycles,7
mataro_hb_narrow,cell_area_um2,4543.81
mataro_hb_narrow,core_area_um2,39862.2
mataro_hb_narrow,die_area_um2,42494.1
mataro_hb_narrow,excepted_endpoints,20
mataro_hb_narrow,exceptions,5
mataro_hb_narrow,hold_slack_ns,0.010556
mataro_hb_narrow,max_delays_ns,0.8889
mataro_hb_narrow,period_ns,0.8889
mataro_hb_narrow,power_mw,54.2515
mataro_hb_narrow,setup_slack_ns,0.061838
mataro_hb_narrow,synth_cells,25728
mataro_hb_narrow,timed_endpoints,26543
mataro_hb_narrow,wire_length_um,317894
mataro_hb_strip,bench_copy_bytes_per_cycle,7.98
mataro_hb_strip,bench_literal_bytes_per_cycle,8
mataro_hb_strip,bench_mixed_bytes_per_cycle,8
mataro_hb_strip,bench_token_latency_cycles,7
mataro_hb_strip,cell_area_um2,4520.18
mataro_hb_strip,core_area_um2,38871.9
mataro_hb_strip,die_area_um2,40953
mataro_hb_strip,excepted_endpoints,20
mataro_hb_strip,exceptions,5
mataro_hb_strip,hold_slack_ns,0.010556
mataro_hb_strip,max_delays_ns,0.8889
mataro_hb_strip,period_ns,0.8889
mataro_hb_strip,power_mw,54.1291
mataro_hb_strip,setup_slack_ns,0.041968
mataro_hb_strip,synth_cells,25728
mataro_hb_strip,timed_endpoints,26543
mataro_hb_strip,wire_length_um,316372
