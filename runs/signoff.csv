name,figure,value
handari_corr,bench_symbol_cycles,25248
handari_corr,cell_area_um2,8632.64
handari_corr,core_area_um2,24984.4
handari_corr,die_area_um2,26374.5
handari_corr,excepted_endpoints,268
handari_corr,exceptions,18
handari_corr,hold_slack_ns,0.008348
handari_corr,max_delays_ns,17.6667
handari_corr,period_ns,0.888889
handari_corr,power_mw,47.1606
handari_corr,setup_slack_ns,0.031118
handari_corr,synth_cells,45247
handari_corr,timed_endpoints,51922
handari_corr,wire_length_um,317894
handari_corr_fix,bench_symbol_cycles,25248
handari_corr_fix,cell_area_um2,8632.64
handari_corr_fix,core_area_um2,24984.4
handari_corr_fix,die_area_um2,26374.5
handari_corr_fix,excepted_endpoints,268
handari_corr_fix,exceptions,18
handari_corr_fix,hold_slack_ns,0.008348
handari_corr_fix,max_delays_ns,17.6667
handari_corr_fix,period_ns,0.888889
handari_corr_fix,power_mw,47.1606
handari_corr_fix,setup_slack_ns,0.031118
handari_corr_fix,synth_cells,45524
handari_corr_fix,timed_endpoints,51922
handari_corr_fix,wire_length_um,317934
handari_corr_multipath,bench_symbol_cycles,25248
handari_corr_multipath,cell_area_um2,8955.05
handari_corr_multipath,core_area_um2,24984.4
handari_corr_multipath,die_area_um2,26374.5
handari_corr_multipath,excepted_endpoints,268
handari_corr_multipath,exceptions,18
handari_corr_multipath,hold_slack_ns,0.011659
handari_corr_multipath,max_delays_ns,17.6667
handari_corr_multipath,period_ns,0.888889
handari_corr_multipath,power_mw,47.895
handari_corr_multipath,setup_slack_ns,0.024841
handari_corr_multipath,synth_cells,47207
handari_corr_multipath,timed_endpoints,52814
handari_corr_multipath,wire_length_um,337111
handari_corr_multipath_fix,bench_symbol_cycles,25248
handari_corr_multipath_fix,cell_area_um2,8955.05
handari_corr_multipath_fix,core_area_um2,24984.4
handari_corr_multipath_fix,die_area_um2,26374.5
handari_corr_multipath_fix,excepted_endpoints,268
handari_corr_multipath_fix,exceptions,18
handari_corr_multipath_fix,hold_slack_ns,0.011659
handari_corr_multipath_fix,max_delays_ns,17.6667
handari_corr_multipath_fix,period_ns,0.888889
handari_corr_multipath_fix,power_mw,47.895
handari_corr_multipath_fix,setup_slack_ns,0.024841
handari_corr_multipath_fix,synth_cells,46269
handari_corr_multipath_fix,timed_endpoints,52814
handari_corr_multipath_fix,wire_length_um,337151
handari_corr_1250,bench_symbol_cycles,25248
handari_corr_1250,cell_area_um2,8891.89
handari_corr_1250,core_area_um2,24984.4
handari_corr_1250,die_area_um2,26374.5
handari_corr_1250,excepted_endpoints,268
handari_corr_1250,exceptions,18
handari_corr_1250,hold_slack_ns,0.013858
handari_corr_1250,max_delays_ns,17.4
handari_corr_1250,period_ns,0.8
handari_corr_1250,power_mw,50.4993
handari_corr_1250,setup_slack_ns,0.022164
handari_corr_1250,synth_cells,47484
handari_corr_1250,timed_endpoints,51990
handari_corr_1250,wire_length_um,329883
