name,figure,value
cfe,bench_burst_cycles,11127
cfe,cell_area_um2,1.30511e+06
cfe,core_area_um2,2.68118e+06
cfe,die_area_um2,2.75487e+06
cfe,excepted_endpoints,2752
cfe,exceptions,10
cfe,hold_slack_ns,0.030439
cfe,max_delays_ns,47.211
cfe,period_ns,7.211
cfe,power_mw,61.2743
cfe,setup_slack_ns,-0.622403
cfe,synth_cells,80179
cfe,timed_endpoints,30662
cfe,wire_length_um,4.89384e+06
cfe_a1,bench_burst_cycles,11127
cfe_a1,cell_area_um2,1.30511e+06
cfe_a1,core_area_um2,2.68118e+06
cfe_a1,die_area_um2,2.75487e+06
cfe_a1,excepted_endpoints,2760
cfe_a1,exceptions,10
cfe_a1,hold_slack_ns,0.031695
cfe_a1,max_delays_ns,47.211
cfe_a1,period_ns,7.211
cfe_a1,power_mw,61.3045
cfe_a1,setup_slack_ns,-1.12282
cfe_a1,synth_cells,80072
cfe_a1,timed_endpoints,30670
cfe_a1,wire_length_um,4.90495e+06
