name,figure,value
kapuas_isq,bench_cycles,3661
kapuas_isq,bench_issues_per_kcycle,2000
kapuas_isq,bench_workload_end_ns,4282
kapuas_isq,bench_workload_start_ns,754
kapuas_isq,cell_area_um2,8539.23
kapuas_isq,core_area_um2,19164.3
kapuas_isq,die_area_um2,19803.6
kapuas_isq,excepted_endpoints,10
kapuas_isq,exceptions,4
kapuas_isq,hold_slack_ns,0.006086
kapuas_isq,max_delays_ns,1.176
kapuas_isq,period_ns,1.176
kapuas_isq,power_mw,130.391
kapuas_isq,setup_slack_ns,0.044112
kapuas_isq,synth_cells,48630
kapuas_isq,timed_endpoints,39480
kapuas_isq,wire_length_um,753893
