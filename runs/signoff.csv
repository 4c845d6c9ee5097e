name,figure,value
scone_kdt,bench_cycles_per_visit,0.7359
scone_kdt,bench_engine_visits,186765
scone_kdt,bench_reference_visits,175433
scone_kdt,bench_visit_interval_cycles,4
scone_kdt,cell_area_um2,10081.8
scone_kdt,core_area_um2,36366.1
scone_kdt,die_area_um2,37217.9
scone_kdt,excepted_endpoints,1538
scone_kdt,exceptions,19
scone_kdt,hold_slack_ns,0.008256
scone_kdt,max_delays_ns,10.8888
scone_kdt,period_ns,0.8888
scone_kdt,power_mw,60.129
scone_kdt,setup_slack_ns,0.022964
scone_kdt,synth_cells,51521
scone_kdt,timed_endpoints,64582
scone_kdt,wire_length_um,432438
scone_kdt_recovery,bench_cycles_per_visit,0.7359
scone_kdt_recovery,bench_engine_visits,186765
scone_kdt_recovery,bench_reference_visits,175433
scone_kdt_recovery,bench_visit_interval_cycles,4
scone_kdt_recovery,cell_area_um2,10081.8
scone_kdt_recovery,core_area_um2,36366.1
scone_kdt_recovery,die_area_um2,37217.9
scone_kdt_recovery,excepted_endpoints,1538
scone_kdt_recovery,exceptions,19
scone_kdt_recovery,hold_slack_ns,0.008214
scone_kdt_recovery,max_delays_ns,10.8888
scone_kdt_recovery,period_ns,0.8888
scone_kdt_recovery,power_mw,59.6237
scone_kdt_recovery,setup_slack_ns,0.017384
scone_kdt_recovery,synth_cells,51521
scone_kdt_recovery,timed_endpoints,64582
scone_kdt_recovery,wire_length_um,432438
