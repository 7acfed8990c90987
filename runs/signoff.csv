name,figure,value
cre_channel,bench_codeword_cycles,72
cre_channel,bench_verdict_cycles,5
cre_channel,cell_area_um2,345300
cre_channel,core_area_um2,1.02325e+06
cre_channel,die_area_um2,1.05462e+06
cre_channel,excepted_endpoints,0
cre_channel,exceptions,3
cre_channel,hold_slack_ns,0.092454
cre_channel,period_ns,7.518
cre_channel,power_mw,55.2648
cre_channel,setup_slack_ns,0.053393
cre_channel,synth_cells,14897
cre_channel,timed_endpoints,13700
cre_channel,wire_length_um,1.19506e+06
cre_top,bench_codeword_cycles,73.7
cre_top,bench_stream_cycles,72
cre_top,cell_area_um2,1.0722e+06
cre_top,core_area_um2,7.67019e+06
cre_top,die_area_um2,8.35503e+06
cre_top,excepted_endpoints,20
cre_top,exceptions,8
cre_top,hold_slack_ns,0.06787
cre_top,max_delays_ns,7.518
cre_top,period_ns,7.518
cre_top,power_mw,307.689
cre_top,setup_slack_ns,-0.177291
cre_top,synth_cells,41682
cre_top,timed_endpoints,49808
cre_top,wire_length_um,7.53475e+06
