name,figure,value
rqs_bank,bench_ageout_requests_per_cycle,2.876
rqs_bank,bench_random_requests_per_cycle,2.5645
rqs_bank,bench_requests_per_cycle,4
rqs_bank,bench_requests_per_cycle_threshold_12,4
rqs_bank,bench_requests_per_cycle_threshold_8,4
rqs_bank,bench_workload_end_ns,14824.4
rqs_bank,bench_workload_start_ns,1699.4
rqs_bank,cell_area_um2,3489.07
rqs_bank,core_area_um2,9244.74
rqs_bank,die_area_um2,9244.74
rqs_bank,excepted_endpoints,0
rqs_bank,exceptions,2
rqs_bank,hold_slack_ns,0.006493
rqs_bank,period_ns,1.25
rqs_bank,power_mw,22.2658
rqs_bank,setup_slack_ns,0.100753
rqs_bank,synth_cells,17179
rqs_bank,timed_endpoints,23846
rqs_bank,wire_length_um,189815
rqs_bank-eco2,bench_ageout_requests_per_cycle,2.876
rqs_bank-eco2,bench_random_requests_per_cycle,2.5645
rqs_bank-eco2,bench_requests_per_cycle,4
rqs_bank-eco2,bench_requests_per_cycle_threshold_12,4
rqs_bank-eco2,bench_requests_per_cycle_threshold_8,4
rqs_bank-eco2,bench_workload_end_ns,14824.4
rqs_bank-eco2,bench_workload_start_ns,1699.4
rqs_bank-eco2,cell_area_um2,3493.34
rqs_bank-eco2,core_area_um2,9244.74
rqs_bank-eco2,die_area_um2,9244.74
rqs_bank-eco2,excepted_endpoints,0
rqs_bank-eco2,exceptions,2
rqs_bank-eco2,hold_slack_ns,0.011807
rqs_bank-eco2,period_ns,1.25
rqs_bank-eco2,power_mw,22.372
rqs_bank-eco2,setup_slack_ns,0.070357
rqs_bank-eco2,synth_cells,17179
rqs_bank-eco2,timed_endpoints,23846
rqs_bank-eco2,wire_length_um,195210
rqs_bank_64,bench_ageout_requests_per_cycle,2.9725
rqs_bank_64,bench_random_requests_per_cycle,2.4065
rqs_bank_64,bench_requests_per_cycle,4
rqs_bank_64,bench_requests_per_cycle_threshold_12,4
rqs_bank_64,bench_requests_per_cycle_threshold_8,4
rqs_bank_64,bench_workload_end_ns,14824.4
rqs_bank_64,bench_workload_start_ns,1699.4
rqs_bank_64,cell_area_um2,2698.04
rqs_bank_64,core_area_um2,7599.97
rqs_bank_64,die_area_um2,7599.97
rqs_bank_64,excepted_endpoints,0
rqs_bank_64,exceptions,2
rqs_bank_64,hold_slack_ns,0.005349
rqs_bank_64,period_ns,1.25
rqs_bank_64,power_mw,20.8743
rqs_bank_64,setup_slack_ns,0.067115
rqs_bank_64,synth_cells,12281
rqs_bank_64,timed_endpoints,19944
rqs_bank_64,wire_length_um,146923
rqs_bank_900mhz,bench_ageout_requests_per_cycle,2.911
rqs_bank_900mhz,bench_random_requests_per_cycle,2.5035
rqs_bank_900mhz,bench_requests_per_cycle,4
rqs_bank_900mhz,bench_requests_per_cycle_threshold_12,4
rqs_bank_900mhz,bench_requests_per_cycle_threshold_8,4
rqs_bank_900mhz,bench_workload_end_ns,13164.8
rqs_bank_900mhz,bench_workload_start_ns,1499.3
rqs_bank_900mhz,cell_area_um2,3528.23
rqs_bank_900mhz,core_area_um2,9244.74
rqs_bank_900mhz,die_area_um2,9244.74
rqs_bank_900mhz,excepted_endpoints,0
rqs_bank_900mhz,exceptions,2
rqs_bank_900mhz,hold_slack_ns,0.008485
rqs_bank_900mhz,period_ns,1.111
rqs_bank_900mhz,power_mw,24.9297
rqs_bank_900mhz,setup_slack_ns,0.064056
rqs_bank_900mhz,synth_cells,17720
rqs_bank_900mhz,timed_endpoints,23846
rqs_bank_900mhz,wire_length_um,194951
rqs_sorter,bench_ageout_requests_per_cycle,2.876
rqs_sorter,bench_fetch_to_dispatch_cycles,1
rqs_sorter,bench_fill_to_fetch_cycles,11
rqs_sorter,bench_random_requests_per_cycle,2.5645
rqs_sorter,bench_requests_per_cycle,4
rqs_sorter,bench_requests_per_cycle_threshold_12,4
rqs_sorter,bench_requests_per_cycle_threshold_8,4
rqs_sorter,bench_workload_end_ns,14824.4
rqs_sorter,bench_workload_start_ns,1699.4
rqs_sorter,cell_area_um2,4112.27
rqs_sorter,core_area_um2,52094.7
rqs_sorter,die_area_um2,52094.7
rqs_sorter,excepted_endpoints,364
rqs_sorter,exceptions,10
rqs_sorter,hold_slack_ns,0.008133
rqs_sorter,max_delays_ns,8
rqs_sorter,period_ns,1.25
rqs_sorter,power_mw,108.328
rqs_sorter,setup_slack_ns,0.110612
rqs_sorter,synth_cells,13190
rqs_sorter,timed_endpoints,30690
rqs_sorter,wire_length_um,212051
rqs_sorter-eco,bench_ageout_requests_per_cycle,2.958
rqs_sorter-eco,bench_fetch_to_dispatch_cycles,1
rqs_sorter-eco,bench_fill_to_fetch_cycles,11
rqs_sorter-eco,bench_random_requests_per_cycle,2.5645
rqs_sorter-eco,bench_requests_per_cycle,4
rqs_sorter-eco,bench_requests_per_cycle_threshold_12,4
rqs_sorter-eco,bench_requests_per_cycle_threshold_8,4
rqs_sorter-eco,bench_workload_end_ns,14824.4
rqs_sorter-eco,bench_workload_start_ns,1699.4
rqs_sorter-eco,cell_area_um2,4091.83
rqs_sorter-eco,core_area_um2,52094.7
rqs_sorter-eco,die_area_um2,52094.7
rqs_sorter-eco,excepted_endpoints,316
rqs_sorter-eco,exceptions,10
rqs_sorter-eco,hold_slack_ns,0.008882
rqs_sorter-eco,max_delays_ns,8
rqs_sorter-eco,period_ns,1.25
rqs_sorter-eco,power_mw,108.891
rqs_sorter-eco,setup_slack_ns,0.107633
rqs_sorter-eco,synth_cells,13654
rqs_sorter-eco,timed_endpoints,30682
rqs_sorter-eco,wire_length_um,211247
rqs_sorter-eco2,bench_ageout_requests_per_cycle,2.876
rqs_sorter-eco2,bench_fetch_to_dispatch_cycles,1
rqs_sorter-eco2,bench_fill_to_fetch_cycles,11
rqs_sorter-eco2,bench_random_requests_per_cycle,2.5645
rqs_sorter-eco2,bench_requests_per_cycle,4
rqs_sorter-eco2,bench_requests_per_cycle_threshold_12,4
rqs_sorter-eco2,bench_requests_per_cycle_threshold_8,4
rqs_sorter-eco2,bench_workload_end_ns,14824.4
rqs_sorter-eco2,bench_workload_start_ns,1699.4
rqs_sorter-eco2,cell_area_um2,4091.83
rqs_sorter-eco2,core_area_um2,52094.7
rqs_sorter-eco2,die_area_um2,52094.7
rqs_sorter-eco2,excepted_endpoints,316
rqs_sorter-eco2,exceptions,10
rqs_sorter-eco2,hold_slack_ns,0.008882
rqs_sorter-eco2,max_delays_ns,8
rqs_sorter-eco2,period_ns,1.25
rqs_sorter-eco2,power_mw,108.813
rqs_sorter-eco2,setup_slack_ns,0.107633
rqs_sorter-eco2,synth_cells,13654
rqs_sorter-eco2,timed_endpoints,30682
rqs_sorter-eco2,wire_length_um,211247
rqs_sorter_64,bench_ageout_requests_per_cycle,2.9725
rqs_sorter_64,bench_fetch_to_dispatch_cycles,1
rqs_sorter_64,bench_fill_to_fetch_cycles,11
rqs_sorter_64,bench_random_requests_per_cycle,2.4065
rqs_sorter_64,bench_requests_per_cycle,4
rqs_sorter_64,bench_requests_per_cycle_threshold_12,4
rqs_sorter_64,bench_requests_per_cycle_threshold_8,4
rqs_sorter_64,bench_workload_end_ns,14824.4
rqs_sorter_64,bench_workload_start_ns,1699.4
rqs_sorter_64,cell_area_um2,4260.55
rqs_sorter_64,core_area_um2,45011.3
rqs_sorter_64,die_area_um2,45011.3
rqs_sorter_64,excepted_endpoints,356
rqs_sorter_64,exceptions,10
rqs_sorter_64,hold_slack_ns,0.010577
rqs_sorter_64,max_delays_ns,8
rqs_sorter_64,period_ns,1.25
rqs_sorter_64,power_mw,102.845
rqs_sorter_64,setup_slack_ns,0.10379
rqs_sorter_64,synth_cells,13359
rqs_sorter_64,timed_endpoints,30608
rqs_sorter_64,wire_length_um,233899
rqs_sorter_900mhz,bench_ageout_requests_per_cycle,2.911
rqs_sorter_900mhz,bench_fetch_to_dispatch_cycles,1
rqs_sorter_900mhz,bench_fill_to_fetch_cycles,11
rqs_sorter_900mhz,bench_random_requests_per_cycle,2.5035
rqs_sorter_900mhz,bench_requests_per_cycle,4
rqs_sorter_900mhz,bench_requests_per_cycle_threshold_12,4
rqs_sorter_900mhz,bench_requests_per_cycle_threshold_8,4
rqs_sorter_900mhz,bench_workload_end_ns,13164.8
rqs_sorter_900mhz,bench_workload_start_ns,1499.3
rqs_sorter_900mhz,cell_area_um2,4115.8
rqs_sorter_900mhz,core_area_um2,52094.7
rqs_sorter_900mhz,die_area_um2,52094.7
rqs_sorter_900mhz,excepted_endpoints,364
rqs_sorter_900mhz,exceptions,10
rqs_sorter_900mhz,hold_slack_ns,0.00902
rqs_sorter_900mhz,max_delays_ns,7.7776
rqs_sorter_900mhz,period_ns,1.111
rqs_sorter_900mhz,power_mw,121.371
rqs_sorter_900mhz,setup_slack_ns,0.036551
rqs_sorter_900mhz,synth_cells,13171
rqs_sorter_900mhz,timed_endpoints,30690
rqs_sorter_900mhz,wire_length_um,185304
