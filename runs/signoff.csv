name,figure,value
yaffle_roc,bench_drain_cycles,2126
yaffle_roc,bench_drain_end_ns,1.27888e+06
yaffle_roc,bench_drain_start_ns,1.25448e+06
yaffle_roc,bench_idle_end_ns,1.21331e+06
yaffle_roc,bench_idle_start_ns,1.2082e+06
yaffle_roc,bench_mbist_cycles,10251
yaffle_roc,cell_area_um2,1.71018e+06
yaffle_roc,core_area_um2,6.6708e+06
yaffle_roc,die_area_um2,1.0923e+07
yaffle_roc,excepted_endpoints,1824
yaffle_roc,exceptions,23
yaffle_roc,hold_slack_ns,0.063361
yaffle_roc,max_delays_ns,10
yaffle_roc,multicycles,3
yaffle_roc,period_ns,10
yaffle_roc,power_mw,46.2847
yaffle_roc,setup_slack_ns,0.084351
yaffle_roc,synth_cells,83376
yaffle_roc,timed_endpoints,116425
yaffle_roc,wire_length_um,7.39822e+06
