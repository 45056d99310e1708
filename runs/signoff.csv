name,figure,value
norwood_pme,bench_host_gbps,61.75
norwood_pme,bench_lookup_gbps,76.8
norwood_pme,bench_mem_gbps,123.11
norwood_pme,cell_area_um2,11088.9
norwood_pme,core_area_um2,47652.1
norwood_pme,die_area_um2,49595.8
norwood_pme,excepted_endpoints,218
norwood_pme,exceptions,18
norwood_pme,hold_slack_ns,0.004004
norwood_pme,max_delays_ns,1.6
norwood_pme,period_ns,0.83333
norwood_pme,power_mw,81.1647
norwood_pme,setup_slack_ns,0.073327
norwood_pme,synth_cells,58430
norwood_pme,timed_endpoints,64340
norwood_pme,wire_length_um,985515
norwood_pme_5200,bench_host_gbps,64.01
norwood_pme_5200,bench_lookup_gbps,76.8
norwood_pme_5200,bench_mem_gbps,128.79
norwood_pme_5200,cell_area_um2,11088.9
norwood_pme_5200,core_area_um2,47652.1
norwood_pme_5200,die_area_um2,49595.8
norwood_pme_5200,excepted_endpoints,218
norwood_pme_5200,exceptions,18
norwood_pme_5200,hold_slack_ns,0.004004
norwood_pme_5200,lookup_gbps_at_grade,83.2
norwood_pme_5200,max_delays_ns,1.6
norwood_pme_5200,period_ns,0.76923
norwood_pme_5200,power_mw,84.4777
norwood_pme_5200,setup_slack_ns,0.009227
norwood_pme_5200,synth_cells,58430
norwood_pme_5200,timed_endpoints,64340
norwood_pme_5200,wire_length_um,985515
norwood_pme_eco1,bench_host_gbps,62.54
norwood_pme_eco1,bench_lookup_gbps,76.8
norwood_pme_eco1,bench_mem_gbps,125.26
norwood_pme_eco1,cell_area_um2,10321.6
norwood_pme_eco1,core_area_um2,47652.1
norwood_pme_eco1,die_area_um2,49595.8
norwood_pme_eco1,excepted_endpoints,210
norwood_pme_eco1,exceptions,18
norwood_pme_eco1,hold_slack_ns,0.001182
norwood_pme_eco1,max_delays_ns,1.6
norwood_pme_eco1,period_ns,0.83333
norwood_pme_eco1,power_mw,80.3535
norwood_pme_eco1,setup_slack_ns,0.015052
norwood_pme_eco1,synth_cells,54242
norwood_pme_eco1,timed_endpoints,63854
norwood_pme_eco1,wire_length_um,988683
norwood_pme_eco2,bench_host_gbps,62.54
norwood_pme_eco2,bench_lookup_gbps,76.8
norwood_pme_eco2,bench_mem_gbps,125.26
norwood_pme_eco2,cell_area_um2,11088.7
norwood_pme_eco2,core_area_um2,47652.1
norwood_pme_eco2,die_area_um2,49595.8
norwood_pme_eco2,excepted_endpoints,210
norwood_pme_eco2,exceptions,18
norwood_pme_eco2,hold_slack_ns,0.000519
norwood_pme_eco2,max_delays_ns,1.6
norwood_pme_eco2,period_ns,0.83333
norwood_pme_eco2,power_mw,81.2739
norwood_pme_eco2,setup_slack_ns,0.088487
norwood_pme_eco2,synth_cells,58575
norwood_pme_eco2,timed_endpoints,64216
norwood_pme_eco2,wire_length_um,1.01023e+06
norwood_pme_eco2_5200,bench_host_gbps,63.62
norwood_pme_eco2_5200,bench_lookup_gbps,76.8
norwood_pme_eco2_5200,bench_mem_gbps,131.65
norwood_pme_eco2_5200,cell_area_um2,11088.7
norwood_pme_eco2_5200,core_area_um2,47652.1
norwood_pme_eco2_5200,die_area_um2,49595.8
norwood_pme_eco2_5200,excepted_endpoints,210
norwood_pme_eco2_5200,exceptions,18
norwood_pme_eco2_5200,hold_slack_ns,0.000519
norwood_pme_eco2_5200,lookup_gbps_at_grade,83.2
norwood_pme_eco2_5200,max_delays_ns,1.6
norwood_pme_eco2_5200,period_ns,0.76923
norwood_pme_eco2_5200,power_mw,84.8095
norwood_pme_eco2_5200,setup_slack_ns,0.024387
norwood_pme_eco2_5200,synth_cells,58575
norwood_pme_eco2_5200,timed_endpoints,64216
norwood_pme_eco2_5200,wire_length_um,1.01023e+06
norwood_pme_m64,bench_host_gbps,61.75
norwood_pme_m64,bench_lookup_gbps,76.8
norwood_pme_m64,bench_mem_gbps,123.11
norwood_pme_m64,cell_area_um2,13354.3
norwood_pme_m64,core_area_um2,54895.8
norwood_pme_m64,die_area_um2,56980.9
norwood_pme_m64,excepted_endpoints,218
norwood_pme_m64,exceptions,18
norwood_pme_m64,hold_slack_ns,0.007644
norwood_pme_m64,max_delays_ns,1.6
norwood_pme_m64,period_ns,0.83333
norwood_pme_m64,power_mw,96.0247
norwood_pme_m64,setup_slack_ns,0.013678
norwood_pme_m64,synth_cells,71123
norwood_pme_m64,timed_endpoints,75660
norwood_pme_m64,wire_length_um,1.18919e+06
