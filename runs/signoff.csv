name,figure,value
cre_channel,bench_codeword_cycles,76.92
cre_channel,bench_verdict_cycles,5
cre_channel,cell_area_um2,350780
cre_channel,core_area_um2,1.0316e+06
cre_channel,die_area_um2,1.0631e+06
cre_channel,excepted_endpoints,0
cre_channel,exceptions,3
cre_channel,hold_slack_ns,0.050547
cre_channel,period_ns,7.518
cre_channel,power_mw,54.7317
cre_channel,setup_slack_ns,0.276864
cre_channel,synth_cells,14943
cre_channel,timed_endpoints,13679
cre_channel,wire_length_um,1.21348e+06
