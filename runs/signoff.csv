name,figure,value
cfe,bench_burst_cycles,11127
cfe,cell_area_um2,1.28005e+06
cfe,core_area_um2,2.68118e+06
cfe,die_area_um2,2.75487e+06
cfe,excepted_endpoints,16574
cfe,exceptions,9
cfe,hold_slack_ns,0.034056
cfe,max_delays_ns,47.211
cfe,period_ns,7.211
cfe,power_mw,33.0956
cfe,setup_slack_ns,-0.064546
cfe,synth_cells,79513
cfe,timed_endpoints,37581
cfe,wire_length_um,4.83441e+06
cfe_a1,bench_burst_cycles,11127
cfe_a1,cell_area_um2,1.28005e+06
cfe_a1,core_area_um2,2.68118e+06
cfe_a1,die_area_um2,2.75487e+06
cfe_a1,excepted_endpoints,16582
cfe_a1,exceptions,9
cfe_a1,hold_slack_ns,0.034056
cfe_a1,max_delays_ns,47.211
cfe_a1,period_ns,7.211
cfe_a1,power_mw,33.1224
cfe_a1,setup_slack_ns,-0.065509
cfe_a1,synth_cells,79646
cfe_a1,timed_endpoints,37589
cfe_a1,wire_length_um,4.84226e+06
