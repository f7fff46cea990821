name,figure,value
tic_quad,bench_latency_cycles,18
tic_quad,bench_samples_per_cycle,16
tic_quad,cell_area_um2,505760
tic_quad,core_area_um2,715309
tic_quad,die_area_um2,731203
tic_quad,excepted_endpoints,130
tic_quad,exceptions,13
tic_quad,hold_slack_ns,0.087853
tic_quad,max_delays_ns,7.2727
tic_quad,period_ns,7.2727
tic_quad,power_mw,49.7761
tic_quad,setup_slack_ns,0.095553
tic_quad,synth_cells,30910
tic_quad,timed_endpoints,14271
tic_quad,wire_length_um,1.37413e+06
tic_top,bench_latency_cycles,18
tic_top,bench_samples_per_cycle,16
tic_top,cell_area_um2,525889
tic_top,core_area_um2,4.72314e+06
tic_top,die_area_um2,4.82947e+06
tic_top,excepted_endpoints,110
tic_top,exceptions,23
tic_top,hold_slack_ns,0.052135
tic_top,max_delays_ns,7.2727
tic_top,period_ns,7.2727
tic_top,power_mw,236.186
tic_top,setup_slack_ns,0.05917
tic_top,synth_cells,14677
tic_top,timed_endpoints,20570
tic_top,wire_length_um,3.13271e+06
