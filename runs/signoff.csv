name,figure,value
melksham_attn,bench_group_cycles,32768
melksham_attn,bench_lanes,4
melksham_attn,cell_area_um2,13482.7
melksham_attn,core_area_um2,108540
melksham_attn,die_area_um2,109983
melksham_attn,excepted_endpoints,36592
melksham_attn,exceptions,15
melksham_attn,group_cycles_times_lanes,131072
melksham_attn,hold_slack_ns,0.011493
melksham_attn,max_delays_ns,1
melksham_attn,period_ns,1.176
melksham_attn,power_mw,160.389
melksham_attn,setup_slack_ns,0.01245
melksham_attn,synth_cells,59484
melksham_attn,timed_endpoints,96520
melksham_attn,wire_length_um,1.62555e+06
