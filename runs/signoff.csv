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
