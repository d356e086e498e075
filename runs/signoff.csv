name,figure,value
irc_slice,bench_cycles_per_bin,4
irc_slice,bench_latency_cycles,128
irc_slice,cell_area_um2,4862.12
irc_slice,core_area_um2,12207.1
irc_slice,die_area_um2,12314.4
irc_slice,excepted_endpoints,0
irc_slice,exceptions,2
irc_slice,hold_slack_ns,0.006963
irc_slice,period_ns,1.143
irc_slice,power_mw,16.3861
irc_slice,setup_slack_ns,0.033582
irc_slice,synth_cells,30466
irc_slice,timed_endpoints,26944
irc_slice,wire_length_um,229922
irc_top,bench_cycles_per_bin,4
irc_top,bench_latency_cycles,128
irc_top,cell_area_um2,3069.34
irc_top,core_area_um2,124931
irc_top,die_area_um2,125308
irc_top,excepted_endpoints,142
irc_top,exceptions,10
irc_top,hold_slack_ns,0.010365
irc_top,max_delays_ns,11.143
irc_top,period_ns,1.143
irc_top,power_mw,138.799
irc_top,setup_slack_ns,0.085919
irc_top,synth_cells,12625
irc_top,timed_endpoints,21446
irc_top,wire_length_um,535164
irc_top_eco,bench_cycles_per_bin,4
irc_top_eco,bench_latency_cycles,128
irc_top_eco,cell_area_um2,3060.85
irc_top_eco,core_area_um2,124931
irc_top_eco,die_area_um2,125308
irc_top_eco,excepted_endpoints,142
irc_top_eco,exceptions,10
irc_top_eco,hold_slack_ns,0.009334
irc_top_eco,max_delays_ns,11.143
irc_top_eco,period_ns,1.143
irc_top_eco,power_mw,137.885
irc_top_eco,setup_slack_ns,0.078142
irc_top_eco,synth_cells,12508
irc_top_eco,timed_endpoints,21350
irc_top_eco,wire_length_um,530263
