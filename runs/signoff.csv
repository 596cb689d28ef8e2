name,figure,value
yaffle_roc,bench_drain_cycles,2100
yaffle_roc,bench_drain_end_ns,1.2786e+06
yaffle_roc,bench_drain_start_ns,1.25448e+06
yaffle_roc,bench_idle_end_ns,1.2133e+06
yaffle_roc,bench_idle_start_ns,1.20819e+06
yaffle_roc,bench_mbist_cycles,10251
yaffle_roc,bench_merge_cycles,2060
yaffle_roc,cell_area_um2,1.90849e+06
yaffle_roc,core_area_um2,7.18074e+06
yaffle_roc,die_area_um2,1.15804e+07
yaffle_roc,excepted_endpoints,1848
yaffle_roc,exceptions,25
yaffle_roc,hold_slack_ns,0.044025
yaffle_roc,max_delays_ns,10
yaffle_roc,multicycles,3
yaffle_roc,period_ns,10
yaffle_roc,power_mw,39.1446
yaffle_roc,setup_slack_ns,0.193258
yaffle_roc,synth_cells,93801
yaffle_roc,timed_endpoints,119346
yaffle_roc,wire_length_um,8.8857e+06
