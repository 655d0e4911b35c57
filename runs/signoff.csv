name,figure,value
rxa_carrier,bench_out_sets_per_kcycle,1000
rxa_carrier,bench_workload_end_ns,187150
rxa_carrier,bench_workload_start_ns,53817
rxa_carrier,cell_area_um2,264467
rxa_carrier,core_area_um2,564449
rxa_carrier,die_area_um2,577353
rxa_carrier,excepted_endpoints,126
rxa_carrier,exceptions,19
rxa_carrier,hold_slack_ns,0.07225
rxa_carrier,max_delays_ns,19.138
rxa_carrier,period_ns,8.138
rxa_carrier,power_mw,12.3594
rxa_carrier,setup_slack_ns,1.97553
rxa_carrier,synth_cells,16507
rxa_carrier,timed_endpoints,8917
rxa_carrier,wire_length_um,584145
rxa_top,bench_out_sets_per_kcycle,1000
rxa_top,bench_workload_end_ns,187150
rxa_top,bench_workload_start_ns,53817
rxa_top,cell_area_um2,446344
rxa_top,core_area_um2,5.4199e+06
rxa_top,die_area_um2,5.52798e+06
rxa_top,excepted_endpoints,162
rxa_top,exceptions,17
rxa_top,hold_slack_ns,0.05167
rxa_top,max_delays_ns,34.138
rxa_top,period_ns,8.138
rxa_top,power_mw,69.5725
rxa_top,setup_slack_ns,0.540364
rxa_top,synth_cells,8841
rxa_top,timed_endpoints,25642
rxa_top,wire_length_um,2.95042e+06
rxa_top_b1k,bench_out_sets_per_kcycle,1000
rxa_top_b1k,bench_workload_end_ns,187150
rxa_top_b1k,bench_workload_start_ns,53817
rxa_top_b1k,cell_area_um2,239744
rxa_top_b1k,core_area_um2,4.42997e+06
rxa_top_b1k,die_area_um2,4.53195e+06
rxa_top_b1k,excepted_endpoints,674
rxa_top_b1k,exceptions,19
rxa_top_b1k,hold_slack_ns,0.050014
rxa_top_b1k,max_delays_ns,34.138
rxa_top_b1k,multicycles,3
rxa_top_b1k,period_ns,8.138
rxa_top_b1k,power_mw,71.9762
rxa_top_b1k,setup_slack_ns,0.425041
rxa_top_b1k,synth_cells,5099
rxa_top_b1k,timed_endpoints,12982
rxa_top_b1k,wire_length_um,1.67287e+06
rxa_top_eco1,bench_out_sets_per_kcycle,1000
rxa_top_eco1,bench_workload_end_ns,187150
rxa_top_eco1,bench_workload_start_ns,53817
rxa_top_eco1,cell_area_um2,425662
rxa_top_eco1,core_area_um2,5.53127e+06
rxa_top_eco1,die_area_um2,5.64004e+06
rxa_top_eco1,excepted_endpoints,162
rxa_top_eco1,exceptions,17
rxa_top_eco1,hold_slack_ns,0.072254
rxa_top_eco1,max_delays_ns,34.138
rxa_top_eco1,period_ns,8.138
rxa_top_eco1,power_mw,66.1808
rxa_top_eco1,setup_slack_ns,0.33134
rxa_top_eco1,synth_cells,8817
rxa_top_eco1,timed_endpoints,25610
rxa_top_eco1,wire_length_um,2.8435e+06
rxa_top_eco2,bench_out_sets_per_kcycle,1000
rxa_top_eco2,bench_workload_end_ns,187150
rxa_top_eco2,bench_workload_start_ns,53817
rxa_top_eco2,cell_area_um2,437800
rxa_top_eco2,core_area_um2,5.4199e+06
rxa_top_eco2,die_area_um2,5.52798e+06
rxa_top_eco2,excepted_endpoints,162
rxa_top_eco2,exceptions,17
rxa_top_eco2,hold_slack_ns,0.048298
rxa_top_eco2,max_delays_ns,34.138
rxa_top_eco2,period_ns,8.138
rxa_top_eco2,power_mw,68.023
rxa_top_eco2,setup_slack_ns,0.654872
rxa_top_eco2,synth_cells,8805
rxa_top_eco2,timed_endpoints,25610
rxa_top_eco2,wire_length_um,2.86132e+06
