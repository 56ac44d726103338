name,figure,value
cfe,bench_burst_cycles,11127
cfe,cell_area_um2,1.28006e+06
cfe,core_area_um2,2.68118e+06
cfe,die_area_um2,2.75487e+06
cfe,excepted_endpoints,16574
cfe,exceptions,9
cfe,hold_slack_ns,0.035645
cfe,max_delays_ns,47.211
cfe,period_ns,7.211
cfe,power_mw,33.0952
cfe,setup_slack_ns,0.204658
cfe,synth_cells,79513
cfe,timed_endpoints,37581
cfe,wire_length_um,4.83468e+06
cfe_a1,bench_burst_cycles,11127
cfe_a1,cell_area_um2,1.28006e+06
cfe_a1,core_area_um2,2.68118e+06
cfe_a1,die_area_um2,2.75487e+06
cfe_a1,excepted_endpoints,16582
cfe_a1,exceptions,9
cfe_a1,hold_slack_ns,0.035645
cfe_a1,max_delays_ns,47.211
cfe_a1,period_ns,7.211
cfe_a1,power_mw,33.1222
cfe_a1,setup_slack_ns,0.204658
cfe_a1,synth_cells,79646
cfe_a1,timed_endpoints,37589
cfe_a1,wire_length_um,4.84252e+06
