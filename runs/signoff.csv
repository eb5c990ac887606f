name,figure,value
tbaq,bench_samples_per_cycle,1
tbaq,cell_area_um2,1.16269e+06
tbaq,core_area_um2,3.91759e+06
tbaq,die_area_um2,3.97066e+06
tbaq,excepted_endpoints,2108
tbaq,exceptions,20
tbaq,hold_slack_ns,-0.034002
tbaq,max_delays_ns,58.333
tbaq,period_ns,8.333
tbaq,power_mw,116.906
tbaq,setup_slack_ns,-4.0921
tbaq,synth_cells,55811
tbaq,timed_endpoints,53661
tbaq,wire_length_um,5.02777e+06
