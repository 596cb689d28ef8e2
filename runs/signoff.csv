name,figure,value
yaffle_roc,bench_drain_cycles,2122
yaffle_roc,bench_drain_end_ns,1.27884e+06
yaffle_roc,bench_drain_start_ns,1.25448e+06
yaffle_roc,bench_idle_end_ns,1.2133e+06
yaffle_roc,bench_idle_start_ns,1.20819e+06
yaffle_roc,bench_mbist_cycles,10251
yaffle_roc,bench_merge_cycles,2060
yaffle_roc,cell_area_um2,2.20382e+06
yaffle_roc,core_area_um2,6.6708e+06
yaffle_roc,die_area_um2,1.0923e+07
yaffle_roc,excepted_endpoints,1824
yaffle_roc,exceptions,23
yaffle_roc,hold_slack_ns,0.04255
yaffle_roc,max_delays_ns,10
yaffle_roc,multicycles,3
yaffle_roc,period_ns,10
yaffle_roc,power_mw,47.1624
yaffle_roc,setup_slack_ns,0.090767
yaffle_roc,synth_cells,126952
yaffle_roc,timed_endpoints,123765
yaffle_roc,wire_length_um,1.02447e+07
