name,figure,value
abacus_wss,bench_pool_ops_per_kcycle,1000
abacus_wss,bench_release_latency_cycles,6
abacus_wss,bench_steal_latency_cycles,6
abacus_wss,cell_area_um2,10393.9
abacus_wss,core_area_um2,28622.3
abacus_wss,die_area_um2,30320.5
abacus_wss,excepted_endpoints,8
abacus_wss,exceptions,8
abacus_wss,hold_slack_ns,0.005464
abacus_wss,max_delays_ns,1.176
abacus_wss,period_ns,1.176
abacus_wss,power_mw,52.5887
abacus_wss,setup_slack_ns,0.006043
abacus_wss,synth_cells,64284
abacus_wss,timed_endpoints,50520
abacus_wss,wire_length_um,625762
