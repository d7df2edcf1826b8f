name,figure,value
xbar-a,bench_flits_per_cycle,4
xbar-a,bench_latency_cycles,6
xbar-a,cell_area_um2,7691.18
xbar-a,core_area_um2,30850.7
xbar-a,die_area_um2,32408.5
xbar-a,excepted_endpoints,0
xbar-a,exceptions,2
xbar-a,hold_slack_ns,0.002343
xbar-a,period_ns,1.2195
xbar-a,power_mw,106.114
xbar-a,setup_slack_ns,0.026336
xbar-a,synth_cells,50064
xbar-a,timed_endpoints,40224
xbar-a,wire_length_um,412150
xbar-b,bench_flits_per_cycle,4
xbar-b,bench_latency_cycles,6
xbar-b,cell_area_um2,7693.69
xbar-b,core_area_um2,30850.7
xbar-b,die_area_um2,32408.5
xbar-b,eco_touched_cells,237
xbar-b,excepted_endpoints,0
xbar-b,exceptions,2
xbar-b,hold_slack_ns,0.003959
xbar-b,period_ns,1.1764
xbar-b,power_mw,108.233
xbar-b,setup_slack_ns,0.020874
xbar-b,synth_cells,50064
xbar-b,timed_endpoints,40224
xbar-b,wire_length_um,412215
xbar-c,bench_flits_per_cycle,4
xbar-c,bench_latency_cycles,6
xbar-c,cell_area_um2,7701.9
xbar-c,core_area_um2,30850.7
xbar-c,die_area_um2,32408.5
xbar-c,eco_touched_cells,648
xbar-c,excepted_endpoints,0
xbar-c,exceptions,2
xbar-c,hold_slack_ns,0.003923
xbar-c,period_ns,1.1363
xbar-c,power_mw,110.316
xbar-c,setup_slack_ns,0.001479
xbar-c,synth_cells,50064
xbar-c,timed_endpoints,40224
xbar-c,wire_length_um,412403
