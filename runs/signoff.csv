name,figure,value
tbaq,bench_samples_per_cycle,1
tbaq,cell_area_um2,1.17797e+06
tbaq,core_area_um2,3.91759e+06
tbaq,die_area_um2,3.97066e+06
tbaq,excepted_endpoints,2124
tbaq,exceptions,20
tbaq,hold_slack_ns,0.058888
tbaq,max_delays_ns,58.333
tbaq,period_ns,8.333
tbaq,power_mw,117.94
tbaq,setup_slack_ns,0.180743
tbaq,synth_cells,55577
tbaq,timed_endpoints,53674
tbaq,wire_length_um,4.91447e+06
