name,figure,value
scone_kdt,bench_cycles_per_visit,0.726
scone_kdt,bench_engine_visits,202737
scone_kdt,bench_reference_visits,192882
scone_kdt,bench_visit_interval_cycles,4
scone_kdt,cell_area_um2,10254.4
scone_kdt,core_area_um2,36358.3
scone_kdt,die_area_um2,37191.9
scone_kdt,excepted_endpoints,1584
scone_kdt,exceptions,19
scone_kdt,hold_slack_ns,0.008781
scone_kdt,max_delays_ns,10.8
scone_kdt,period_ns,0.8
scone_kdt,power_mw,64.2008
scone_kdt,setup_slack_ns,0.025136
scone_kdt,synth_cells,52083
scone_kdt,timed_endpoints,64718
scone_kdt,wire_length_um,454470
scone_kdt_metal_eco,bench_cycles_per_visit,0.726
scone_kdt_metal_eco,bench_engine_visits,202737
scone_kdt_metal_eco,bench_reference_visits,192882
scone_kdt_metal_eco,bench_visit_interval_cycles,4
scone_kdt_metal_eco,cell_area_um2,10285.4
scone_kdt_metal_eco,core_area_um2,36366.1
scone_kdt_metal_eco,die_area_um2,37217.9
scone_kdt_metal_eco,excepted_endpoints,1584
scone_kdt_metal_eco,exceptions,19
scone_kdt_metal_eco,hold_slack_ns,0.007709
scone_kdt_metal_eco,max_delays_ns,10.8
scone_kdt_metal_eco,period_ns,0.8
scone_kdt_metal_eco,power_mw,63.7127
scone_kdt_metal_eco,setup_slack_ns,0.013067
scone_kdt_metal_eco,synth_cells,52083
scone_kdt_metal_eco,timed_endpoints,64718
scone_kdt_metal_eco,wire_length_um,451755
scone_kdt_recovery,bench_cycles_per_visit,0.726
scone_kdt_recovery,bench_engine_visits,202737
scone_kdt_recovery,bench_reference_visits,192882
scone_kdt_recovery,bench_visit_interval_cycles,4
scone_kdt_recovery,cell_area_um2,10254.4
scone_kdt_recovery,core_area_um2,36358.3
scone_kdt_recovery,die_area_um2,37191.9
scone_kdt_recovery,excepted_endpoints,1584
scone_kdt_recovery,exceptions,19
scone_kdt_recovery,hold_slack_ns,0.008008
scone_kdt_recovery,max_delays_ns,10.8
scone_kdt_recovery,period_ns,0.8
scone_kdt_recovery,power_mw,63.6357
scone_kdt_recovery,setup_slack_ns,0.011552
scone_kdt_recovery,synth_cells,52083
scone_kdt_recovery,timed_endpoints,64718
scone_kdt_recovery,wire_length_um,454470
