name,figure,value
xbar-a,bench_flits_per_cycle,4
xbar-a,bench_latency_cycles,6
xbar-a,cell_area_um2,9037.88
xbar-a,core_area_um2,30850.7
xbar-a,die_area_um2,32408.5
xbar-a,excepted_endpoints,0
xbar-a,exceptions,2
xbar-a,hold_slack_ns,0.007213
xbar-a,period_ns,1.2195
xbar-a,power_mw,109.451
xbar-a,setup_slack_ns,0.016814
xbar-a,synth_cells,49843
xbar-a,timed_endpoints,39730
xbar-a,wire_length_um,424786
