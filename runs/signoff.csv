name,figure,value
scone_kdt,bench_cycles_per_visit,0.726
scone_kdt,bench_engine_visits,202737
scone_kdt,bench_reference_visits,192882
scone_kdt,bench_visit_interval_cycles,4
scone_kdt,cell_area_um2,10265.9
scone_kdt,core_area_um2,36358.3
scone_kdt,die_area_um2,37191.9
scone_kdt,excepted_endpoints,1584
scone_kdt,exceptions,19
scone_kdt,hold_slack_ns,0.008079
scone_kdt,max_delays_ns,10.8
scone_kdt,period_ns,0.8
scone_kdt,power_mw,80.6538
scone_kdt,setup_slack_ns,0.013007
scone_kdt,synth_cells,51946
scone_kdt,timed_endpoints,64798
scone_kdt,wire_length_um,440329
scone_kdt_recovery,bench_cycles_per_visit,0.726
scone_kdt_recovery,bench_engine_visits,202737
scone_kdt_recovery,bench_reference_visits,192882
scone_kdt_recovery,bench_visit_interval_cycles,4
scone_kdt_recovery,cell_area_um2,10265.9
scone_kdt_recovery,core_area_um2,36358.3
scone_kdt_recovery,die_area_um2,37191.9
scone_kdt_recovery,excepted_endpoints,1584
scone_kdt_recovery,exceptions,19
scone_kdt_recovery,hold_slack_ns,0.00732
scone_kdt_recovery,max_delays_ns,10.8
scone_kdt_recovery,period_ns,0.8
scone_kdt_recovery,power_mw,80.1779
scone_kdt_recovery,setup_slack_ns,0.012817
scone_kdt_recovery,synth_cells,51946
scone_kdt_recovery,timed_endpoints,64798
scone_kdt_recovery,wire_length_um,440329
