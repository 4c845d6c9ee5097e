name,figure,value
scone_kdt,bench_cycles_per_visit,0.7311
scone_kdt,bench_engine_visits,184901
scone_kdt,bench_reference_visits,174315
scone_kdt,bench_visit_interval_cycles,4
scone_kdt,cell_area_um2,10383.9
scone_kdt,core_area_um2,36366.1
scone_kdt,die_area_um2,37217.9
scone_kdt,excepted_endpoints,1538
scone_kdt,exceptions,19
scone_kdt,hold_slack_ns,0.00924
scone_kdt,max_delays_ns,10.8888
scone_kdt,period_ns,0.8888
scone_kdt,power_mw,60.5298
scone_kdt,setup_slack_ns,0.025294
scone_kdt,synth_cells,51521
scone_kdt,timed_endpoints,64582
scone_kdt,wire_length_um,438563
