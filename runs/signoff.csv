name,figure,value
mataro_hb,bench_copy_bytes_per_cycle,7.98
mataro_hb,bench_literal_bytes_per_cycle,8
mataro_hb,bench_mixed_bytes_per_cycle,8
mataro_hb,bench_token_latency_cycles,7
mataro_hb,cell_area_um2,4535.52
mataro_hb,core_area_um2,39811.6
mataro_hb,die_area_um2,41914.8
mataro_hb,excepted_endpoints,20
mataro_hb,exceptions,6
mataro_hb,hold_slack_ns,0.010564
mataro_hb,max_delays_ns,0.8889
mataro_hb,period_ns,0.8889
mataro_hb,power_mw,54.2255
mataro_hb,setup_slack_ns,0.051766
mataro_hb,synth_cells,26363
mataro_hb,timed_endpoints,21186
mataro_hb,wire_length_um,312360
mataro_hb_strip,bench_copy_bytes_per_cycle,7.98
mataro_hb_strip,bench_literal_bytes_per_cycle,8
mataro_hb_strip,bench_mixed_bytes_per_cycle,8
mataro_hb_strip,bench_token_latency_cycles,7
mataro_hb_strip,cell_area_um2,4553.87
mataro_hb_strip,core_area_um2,38871.9
mataro_hb_strip,die_area_um2,40953
mataro_hb_strip,excepted_endpoints,20
mataro_hb_strip,exceptions,6
mataro_hb_strip,hold_slack_ns,0.010551
mataro_hb_strip,max_delays_ns,0.8889
mataro_hb_strip,period_ns,0.8889
mataro_hb_strip,power_mw,53.9806
mataro_hb_strip,setup_slack_ns,0.026321
mataro_hb_strip,synth_cells,26363
mataro_hb_strip,timed_endpoints,21186
mataro_hb_strip,wire_length_um,316835
