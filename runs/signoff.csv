name,figure,value
tbaq,bench_samples_per_cycle,1
tbaq,cell_area_um2,1.18512e+06
tbaq,core_area_um2,3.91684e+06
tbaq,die_area_um2,3.96991e+06
tbaq,excepted_endpoints,2104
tbaq,exceptions,20
tbaq,hold_slack_ns,0.045629
tbaq,max_delays_ns,58.333
tbaq,period_ns,8.333
tbaq,power_mw,118.387
tbaq,setup_slack_ns,0.148955
tbaq,synth_cells,55434
tbaq,timed_endpoints,53661
tbaq,wire_length_um,5.05439e+06
