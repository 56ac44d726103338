name,figure,value
cfe,bench_burst_cycles,11127
cfe,cell_area_um2,1.27768e+06
cfe,core_area_um2,2.68118e+06
cfe,die_area_um2,2.75487e+06
cfe,excepted_endpoints,16578
cfe,exceptions,9
cfe,hold_slack_ns,0.032803
cfe,max_delays_ns,47.211
cfe,period_ns,7.211
cfe,power_mw,33.1294
cfe,setup_slack_ns,0.182176
cfe,synth_cells,79513
cfe,timed_endpoints,37579
cfe,wire_length_um,4.81182e+06
cfe_a1,bench_burst_cycles,11127
cfe_a1,cell_area_um2,1.27768e+06
cfe_a1,core_area_um2,2.68118e+06
cfe_a1,die_area_um2,2.75487e+06
cfe_a1,excepted_endpoints,16586
cfe_a1,exceptions,9
cfe_a1,hold_slack_ns,0.032867
cfe_a1,max_delays_ns,47.211
cfe_a1,period_ns,7.211
cfe_a1,power_mw,33.1546
cfe_a1,setup_slack_ns,0.182176
cfe_a1,synth_cells,79646
cfe_a1,timed_endpoints,37587
cfe_a1,wire_length_um,4.81977e+06
