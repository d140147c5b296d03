name,figure,value
kapuas_isq,bench_cycles,3661
kapuas_isq,bench_issues_per_kcycle,2000
kapuas_isq,bench_workload_end_ns,4282
kapuas_isq,bench_workload_start_ns,754
kapuas_isq,cell_area_um2,8248.01
kapuas_isq,core_area_um2,19164.3
kapuas_isq,die_area_um2,19803.6
kapuas_isq,excepted_endpoints,10
kapuas_isq,exceptions,4
kapuas_isq,hold_slack_ns,0.012899
kapuas_isq,max_delays_ns,1.176
kapuas_isq,period_ns,1.176
kapuas_isq,power_mw,129.425
kapuas_isq,setup_slack_ns,0.015219
kapuas_isq,synth_cells,48630
kapuas_isq,timed_endpoints,39480
kapuas_isq,wire_length_um,559978
kapuas_isq_900,bench_cycles,3661
kapuas_isq_900,bench_issues_per_kcycle,2000
kapuas_isq_900,bench_workload_end_ns,4282
kapuas_isq_900,bench_workload_start_ns,754
kapuas_isq_900,cell_area_um2,8521.34
kapuas_isq_900,core_area_um2,19164.3
kapuas_isq_900,die_area_um2,19803.6
kapuas_isq_900,excepted_endpoints,10
kapuas_isq_900,exceptions,4
kapuas_isq_900,hold_slack_ns,0.014948
kapuas_isq_900,max_delays_ns,1.111
kapuas_isq_900,period_ns,1.111
kapuas_isq_900,power_mw,137.98
kapuas_isq_900,setup_slack_ns,0.037788
kapuas_isq_900,starting_utilization_pct,44.4629
kapuas_isq_900,synth_cells,49319
kapuas_isq_900,timed_endpoints,39860
kapuas_isq_900,wire_length_um,577651
kapuas_isq_900_fix,bench_cycles,3661
kapuas_isq_900_fix,bench_issues_per_kcycle,2000
kapuas_isq_900_fix,bench_workload_end_ns,4049
kapuas_isq_900_fix,bench_workload_start_ns,713
kapuas_isq_900_fix,cell_area_um2,8536.11
kapuas_isq_900_fix,core_area_um2,19164.3
kapuas_isq_900_fix,die_area_um2,19803.6
kapuas_isq_900_fix,excepted_endpoints,10
kapuas_isq_900_fix,exceptions,4
kapuas_isq_900_fix,hold_slack_ns,0.010849
kapuas_isq_900_fix,max_delays_ns,1.111
kapuas_isq_900_fix,period_ns,1.111
kapuas_isq_900_fix,power_mw,94.7551
kapuas_isq_900_fix,setup_slack_ns,0.043201
kapuas_isq_900_fix,starting_utilization_pct,44.5386
kapuas_isq_900_fix,synth_cells,49542
kapuas_isq_900_fix,timed_endpoints,39892
kapuas_isq_900_fix,wire_length_um,576487
kapuas_isq_900_power,bench_cycles,3661
kapuas_isq_900_power,bench_issues_per_kcycle,2000
kapuas_isq_900_power,bench_workload_end_ns,4282
kapuas_isq_900_power,bench_workload_start_ns,754
kapuas_isq_900_power,cell_area_um2,8567.44
kapuas_isq_900_power,core_area_um2,19164.3
kapuas_isq_900_power,die_area_um2,19803.6
kapuas_isq_900_power,excepted_endpoints,10
kapuas_isq_900_power,exceptions,4
kapuas_isq_900_power,hold_slack_ns,0.015167
kapuas_isq_900_power,max_delays_ns,1.111
kapuas_isq_900_power,period_ns,1.111
kapuas_isq_900_power,power_mw,95.0078
kapuas_isq_900_power,setup_slack_ns,0.044169
kapuas_isq_900_power,starting_utilization_pct,44.8663
kapuas_isq_900_power,synth_cells,49780
kapuas_isq_900_power,timed_endpoints,39892
kapuas_isq_900_power,wire_length_um,577110
kapuas_isq_eco1,bench_cycles,3661
kapuas_isq_eco1,bench_issues_per_kcycle,2000
kapuas_isq_eco1,bench_workload_end_ns,4282
kapuas_isq_eco1,bench_workload_start_ns,754
kapuas_isq_eco1,cell_area_um2,8388.19
kapuas_isq_eco1,core_area_um2,19164.3
kapuas_isq_eco1,die_area_um2,19803.6
kapuas_isq_eco1,excepted_endpoints,10
kapuas_isq_eco1,exceptions,4
kapuas_isq_eco1,hold_slack_ns,0.012882
kapuas_isq_eco1,max_delays_ns,1.176
kapuas_isq_eco1,period_ns,1.176
kapuas_isq_eco1,power_mw,129.873
kapuas_isq_eco1,setup_slack_ns,0.016322
kapuas_isq_eco1,synth_cells,49030
kapuas_isq_eco1,timed_endpoints,39716
kapuas_isq_eco1,wire_length_um,577408
kapuas_isq_narrow,bench_cycles,3661
kapuas_isq_narrow,bench_issues_per_kcycle,2000
kapuas_isq_narrow,bench_workload_end_ns,4282
kapuas_isq_narrow,bench_workload_start_ns,754
kapuas_isq_narrow,cell_area_um2,8193.14
kapuas_isq_narrow,core_area_um2,17576.1
kapuas_isq_narrow,die_area_um2,18197.9
kapuas_isq_narrow,excepted_endpoints,10
kapuas_isq_narrow,exceptions,4
kapuas_isq_narrow,hold_slack_ns,0.016048
kapuas_isq_narrow,max_delays_ns,1.176
kapuas_isq_narrow,period_ns,1.176
kapuas_isq_narrow,power_mw,129.183
kapuas_isq_narrow,setup_slack_ns,0.022477
kapuas_isq_narrow,starting_utilization_pct,47.9732
kapuas_isq_narrow,synth_cells,48630
kapuas_isq_narrow,timed_endpoints,39480
kapuas_isq_narrow,wire_length_um,542417
kapuas_isq_narrow_900,bench_cycles,3661
kapuas_isq_narrow_900,bench_issues_per_kcycle,2000
kapuas_isq_narrow_900,bench_workload_end_ns,4282
kapuas_isq_narrow_900,bench_workload_start_ns,754
kapuas_isq_narrow_900,cell_area_um2,8473.01
kapuas_isq_narrow_900,core_area_um2,17576.1
kapuas_isq_narrow_900,die_area_um2,18197.9
kapuas_isq_narrow_900,excepted_endpoints,10
kapuas_isq_narrow_900,exceptions,4
kapuas_isq_narrow_900,hold_slack_ns,0.013545
kapuas_isq_narrow_900,max_delays_ns,1.111
kapuas_isq_narrow_900,period_ns,1.111
kapuas_isq_narrow_900,power_mw,137.61
kapuas_isq_narrow_900,setup_slack_ns,0.044072
kapuas_isq_narrow_900,starting_utilization_pct,48.4807
kapuas_isq_narrow_900,synth_cells,49319
kapuas_isq_narrow_900,timed_endpoints,39828
kapuas_isq_narrow_900,wire_length_um,545724
kapuas_isq_narrow_900_fix,bench_cycles,3661
kapuas_isq_narrow_900_fix,bench_issues_per_kcycle,2000
kapuas_isq_narrow_900_fix,bench_workload_end_ns,4049
kapuas_isq_narrow_900_fix,bench_workload_start_ns,713
kapuas_isq_narrow_900_fix,cell_area_um2,8445.41
kapuas_isq_narrow_900_fix,core_area_um2,17576.1
kapuas_isq_narrow_900_fix,die_area_um2,18197.9
kapuas_isq_narrow_900_fix,excepted_endpoints,10
kapuas_isq_narrow_900_fix,exceptions,4
kapuas_isq_narrow_900_fix,hold_slack_ns,0.012842
kapuas_isq_narrow_900_fix,max_delays_ns,1.111
kapuas_isq_narrow_900_fix,period_ns,1.111
kapuas_isq_narrow_900_fix,power_mw,94.2746
kapuas_isq_narrow_900_fix,setup_slack_ns,0.046642
kapuas_isq_narrow_900_fix,starting_utilization_pct,48.5632
kapuas_isq_narrow_900_fix,synth_cells,49542
kapuas_isq_narrow_900_fix,timed_endpoints,39860
kapuas_isq_narrow_900_fix,wire_length_um,549255
kapuas_isq_narrow_900_power,bench_cycles,3661
kapuas_isq_narrow_900_power,bench_issues_per_kcycle,2000
kapuas_isq_narrow_900_power,bench_workload_end_ns,4282
kapuas_isq_narrow_900_power,bench_workload_start_ns,754
kapuas_isq_narrow_900_power,cell_area_um2,8504.6
kapuas_isq_narrow_900_power,core_area_um2,17576.1
kapuas_isq_narrow_900_power,die_area_um2,18197.9
kapuas_isq_narrow_900_power,excepted_endpoints,10
kapuas_isq_narrow_900_power,exceptions,4
kapuas_isq_narrow_900_power,hold_slack_ns,0.015409
kapuas_isq_narrow_900_power,max_delays_ns,1.111
kapuas_isq_narrow_900_power,period_ns,1.111
kapuas_isq_narrow_900_power,power_mw,94.3133
kapuas_isq_narrow_900_power,setup_slack_ns,0.049975
kapuas_isq_narrow_900_power,starting_utilization_pct,48.9205
kapuas_isq_narrow_900_power,synth_cells,49780
kapuas_isq_narrow_900_power,timed_endpoints,39860
kapuas_isq_narrow_900_power,wire_length_um,568965
kapuas_isq_narrow_eco1,bench_cycles,3661
kapuas_isq_narrow_eco1,bench_issues_per_kcycle,2000
kapuas_isq_narrow_eco1,bench_workload_end_ns,4282
kapuas_isq_narrow_eco1,bench_workload_start_ns,754
kapuas_isq_narrow_eco1,cell_area_um2,8346.25
kapuas_isq_narrow_eco1,core_area_um2,17576.1
kapuas_isq_narrow_eco1,die_area_um2,18197.9
kapuas_isq_narrow_eco1,excepted_endpoints,10
kapuas_isq_narrow_eco1,exceptions,4
kapuas_isq_narrow_eco1,hold_slack_ns,0.016303
kapuas_isq_narrow_eco1,max_delays_ns,1.176
kapuas_isq_narrow_eco1,period_ns,1.176
kapuas_isq_narrow_eco1,power_mw,129.629
kapuas_isq_narrow_eco1,setup_slack_ns,0.022682
kapuas_isq_narrow_eco1,starting_utilization_pct,47.9732
kapuas_isq_narrow_eco1,synth_cells,49030
kapuas_isq_narrow_eco1,timed_endpoints,39716
kapuas_isq_narrow_eco1,wire_length_um,557607
