name,figure,value
cfe,bench_burst_cycles,11127
cfe,cell_area_um2,1.25349e+06
cfe,core_area_um2,2.68177e+06
cfe,die_area_um2,2.75546e+06
cfe,excepted_endpoints,2798
cfe,exceptions,10
cfe,hold_slack_ns,0.032686
cfe,max_delays_ns,47.211
cfe,period_ns,7.211
cfe,power_mw,60.262
cfe,setup_slack_ns,-0.387005
cfe,synth_cells,80270
cfe,timed_endpoints,30745
cfe,wire_length_um,4.66213e+06
