name,figure,value
bunting_rtu,bench_cycles,20951
bunting_rtu,bench_idle_end_ns,4568
bunting_rtu,bench_idle_start_ns,218
bunting_rtu,bench_partial_visits_per_kcycle,1233
bunting_rtu,bench_partial_visits_per_kcycle_end_ns,23132
bunting_rtu,bench_partial_visits_per_kcycle_start_ns,1847
bunting_rtu,bench_visits_per_kcycle,2998
bunting_rtu,bench_visits_per_kcycle_end_ns,17765
bunting_rtu,bench_visits_per_kcycle_start_ns,2187
bunting_rtu,cell_area_um2,10779.1
bunting_rtu,core_area_um2,190212
bunting_rtu,die_area_um2,190212
bunting_rtu,excepted_endpoints,728
bunting_rtu,exceptions,14
bunting_rtu,hold_slack_ns,-0.002275
bunting_rtu,max_delays_ns,1.06667
bunting_rtu,period_ns,1.06667
bunting_rtu,power_mw,175.521
bunting_rtu,setup_slack_ns,-0.084686
bunting_rtu,synth_cells,46953
bunting_rtu,timed_endpoints,68676
bunting_rtu,wire_length_um,1.78091e+06
traversal_partition,bench_cycles,20951
traversal_partition,bench_idle_end_ns,4568
traversal_partition,bench_idle_start_ns,218
traversal_partition,bench_partial_visits_per_kcycle,1233
traversal_partition,bench_partial_visits_per_kcycle_end_ns,23132
traversal_partition,bench_partial_visits_per_kcycle_start_ns,1847
traversal_partition,bench_visits_per_kcycle,2998
traversal_partition,bench_visits_per_kcycle_end_ns,17765
traversal_partition,bench_visits_per_kcycle_start_ns,2187
traversal_partition,cell_area_um2,7584.49
traversal_partition,core_area_um2,22505.7
traversal_partition,die_area_um2,23171.7
traversal_partition,excepted_endpoints,8
traversal_partition,exceptions,6
traversal_partition,hold_slack_ns,0.004241
traversal_partition,max_delays_ns,1.06667
traversal_partition,period_ns,1.06667
traversal_partition,power_mw,24.2092
traversal_partition,setup_slack_ns,0.008138
traversal_partition,synth_cells,37526
traversal_partition,timed_endpoints,47072
traversal_partition,wire_length_um,528796
