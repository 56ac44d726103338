name,figure,value
cfe,bench_burst_cycles,11127
cfe,cell_area_um2,1.30392e+06
cfe,core_area_um2,2.68118e+06
cfe,die_area_um2,2.75487e+06
cfe,excepted_endpoints,2752
cfe,exceptions,10
cfe,hold_slack_ns,0.033394
cfe,max_delays_ns,47.211
cfe,period_ns,7.211
cfe,power_mw,61.0359
cfe,setup_slack_ns,0.1134
cfe,synth_cells,80179
cfe,timed_endpoints,30662
cfe,wire_length_um,4.85815e+06
cfe_a1,bench_burst_cycles,11127
cfe_a1,cell_area_um2,1.30392e+06
cfe_a1,core_area_um2,2.68118e+06
cfe_a1,die_area_um2,2.75487e+06
cfe_a1,excepted_endpoints,2760
cfe_a1,exceptions,10
cfe_a1,hold_slack_ns,0.033383
cfe_a1,max_delays_ns,47.211
cfe_a1,period_ns,7.211
cfe_a1,power_mw,61.0709
cfe_a1,setup_slack_ns,0.113359
cfe_a1,synth_cells,80362
cfe_a1,timed_endpoints,30670
cfe_a1,wire_length_um,4.86955e+06
