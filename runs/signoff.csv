name,figure,value
rqs_bank,bench_ageout_requests_per_cycle,2.957
rqs_bank,bench_random_requests_per_cycle,2.533
rqs_bank,bench_requests_per_cycle,4
rqs_bank,bench_requests_per_cycle_threshold_12,4
rqs_bank,bench_requests_per_cycle_threshold_8,4
rqs_bank,bench_workload_end_ns,14520.6
rqs_bank,bench_workload_start_ns,1395.6
rqs_bank,cell_area_um2,3487.78
rqs_bank,core_area_um2,9244.74
rqs_bank,die_area_um2,9244.74
rqs_bank,excepted_endpoints,0
rqs_bank,exceptions,2
rqs_bank,hold_slack_ns,0.008027
rqs_bank,period_ns,1.25
rqs_bank,power_mw,22.2462
rqs_bank,setup_slack_ns,0.086068
rqs_bank,synth_cells,17301
rqs_bank,timed_endpoints,23846
rqs_bank,wire_length_um,193268
