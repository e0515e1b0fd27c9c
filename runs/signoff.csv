name,figure,value
handari_corr,bench_symbol_cycles,25248
handari_corr,cell_area_um2,8452.86
handari_corr,core_area_um2,24984.4
handari_corr,die_area_um2,26374.5
handari_corr,excepted_endpoints,268
handari_corr,exceptions,18
handari_corr,hold_slack_ns,0.011147
handari_corr,max_delays_ns,17.6667
handari_corr,period_ns,0.888889
handari_corr,power_mw,46.5019
handari_corr,setup_slack_ns,0.035936
handari_corr,synth_cells,46597
handari_corr,timed_endpoints,48838
handari_corr,wire_length_um,307986
handari_corr_fix,bench_symbol_cycles,25248
handari_corr_fix,cell_area_um2,8452.86
handari_corr_fix,core_area_um2,24984.4
handari_corr_fix,die_area_um2,26374.5
handari_corr_fix,excepted_endpoints,268
handari_corr_fix,exceptions,18
handari_corr_fix,hold_slack_ns,0.011147
handari_corr_fix,max_delays_ns,17.6667
handari_corr_fix,period_ns,0.888889
handari_corr_fix,power_mw,47.3414
handari_corr_fix,setup_slack_ns,0.035936
handari_corr_fix,synth_cells,46821
handari_corr_fix,timed_endpoints,48838
handari_corr_fix,wire_length_um,308049
handari_corr_multipath,bench_symbol_cycles,25248
handari_corr_multipath,cell_area_um2,8745.57
handari_corr_multipath,core_area_um2,24984.4
handari_corr_multipath,die_area_um2,26374.5
handari_corr_multipath,excepted_endpoints,268
handari_corr_multipath,exceptions,18
handari_corr_multipath,hold_slack_ns,0.011459
handari_corr_multipath,max_delays_ns,17.6667
handari_corr_multipath,period_ns,0.888889
handari_corr_multipath,power_mw,48.2815
handari_corr_multipath,setup_slack_ns,0.034359
handari_corr_multipath,synth_cells,47725
handari_corr_multipath,timed_endpoints,49722
handari_corr_multipath,wire_length_um,317528
handari_corr_multipath_fix,bench_symbol_cycles,25248
handari_corr_multipath_fix,cell_area_um2,8745.57
handari_corr_multipath_fix,core_area_um2,24984.4
handari_corr_multipath_fix,die_area_um2,26374.5
handari_corr_multipath_fix,excepted_endpoints,268
handari_corr_multipath_fix,exceptions,18
handari_corr_multipath_fix,hold_slack_ns,0.011459
handari_corr_multipath_fix,max_delays_ns,17.6667
handari_corr_multipath_fix,period_ns,0.888889
handari_corr_multipath_fix,power_mw,48.2815
handari_corr_multipath_fix,setup_slack_ns,0.034359
handari_corr_multipath_fix,synth_cells,47688
handari_corr_multipath_fix,timed_endpoints,49722
handari_corr_multipath_fix,wire_length_um,317587
handari_corr_1250,bench_symbol_cycles,25248
handari_corr_1250,cell_area_um2,8563.48
handari_corr_1250,core_area_um2,24984.4
handari_corr_1250,die_area_um2,26374.5
handari_corr_1250,excepted_endpoints,268
handari_corr_1250,exceptions,18
handari_corr_1250,hold_slack_ns,0.008939
handari_corr_1250,max_delays_ns,17.4
handari_corr_1250,period_ns,0.8
handari_corr_1250,power_mw,50.4251
handari_corr_1250,setup_slack_ns,0.02539
handari_corr_1250,synth_cells,46799
handari_corr_1250,timed_endpoints,48802
handari_corr_1250,wire_length_um,311303
