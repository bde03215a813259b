name,figure,value
melksham_attn,bench_group_cycles,32768
melksham_attn,bench_lanes,4
melksham_attn,cell_area_um2,12188.8
melksham_attn,core_area_um2,108540
melksham_attn,die_area_um2,109983
melksham_attn,excepted_endpoints,36956
melksham_attn,exceptions,15
melksham_attn,group_cycles_times_lanes,131072
melksham_attn,hold_slack_ns,0.005311
melksham_attn,max_delays_ns,1
melksham_attn,period_ns,1.176
melksham_attn,power_mw,160.595
melksham_attn,setup_slack_ns,0.08834
melksham_attn,synth_cells,59484
melksham_attn,timed_endpoints,97066
melksham_attn,wire_length_um,1.62052e+06
melksham_attn_eco,bench_group_cycles,32768
melksham_attn_eco,bench_lanes,4
melksham_attn_eco,cell_area_um2,12188.8
melksham_attn_eco,core_area_um2,108540
melksham_attn_eco,die_area_um2,109983
melksham_attn_eco,excepted_endpoints,36956
melksham_attn_eco,exceptions,15
melksham_attn_eco,group_cycles_times_lanes,131072
melksham_attn_eco,hold_slack_ns,0.005311
melksham_attn_eco,max_delays_ns,1
melksham_attn_eco,period_ns,1.176
melksham_attn_eco,power_mw,160.616
melksham_attn_eco,setup_slack_ns,0.08834
melksham_attn_eco,synth_cells,59446
melksham_attn_eco,timed_endpoints,97066
melksham_attn_eco,wire_length_um,1.62267e+06
