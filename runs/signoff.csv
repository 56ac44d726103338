name,figure,value
cfe,bench_burst_cycles,11127
cfe,cell_area_um2,1.29271e+06
cfe,core_area_um2,2.68118e+06
cfe,die_area_um2,2.75487e+06
cfe,excepted_endpoints,2754
cfe,exceptions,10
cfe,hold_slack_ns,0.031558
cfe,max_delays_ns,47.211
cfe,period_ns,7.211
cfe,power_mw,61.0268
cfe,setup_slack_ns,-0.672882
cfe,synth_cells,80179
cfe,timed_endpoints,30663
cfe,wire_length_um,5.00718e+06
