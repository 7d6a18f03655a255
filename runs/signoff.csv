name,figure,value
walvis_rch,bench_cycles,22726
walvis_rch,bench_symbol_rate_msps,166.667
walvis_rch,cell_area_um2,1.31431e+06
walvis_rch,core_area_um2,5.28771e+06
walvis_rch,die_area_um2,5.34946e+06
walvis_rch,excepted_endpoints,14606
walvis_rch,exceptions,49
walvis_rch,hold_slack_ns,0.056045
walvis_rch,max_delays_ns,12
walvis_rch,period_ns,12
walvis_rch,power_mw,269.489
walvis_rch,setup_slack_ns,0.060933
walvis_rch,synth_cells,76162
walvis_rch,timed_endpoints,184165
walvis_rch,wire_length_um,4.33947e+06
