name,figure,value
pde,bench_pixel_stall_cycles,0
pde,bench_rate_window_cycles,75.4
pde,bench_window_cycles,31
pde,cell_area_um2,725346
pde,core_area_um2,3.33988e+06
pde,die_area_um2,3.53489e+06
pde,excepted_endpoints,108
pde,exceptions,16
pde,hold_slack_ns,0.080357
pde,max_delays_ns,8.333
pde,period_ns,8.333
pde,power_mw,5.47367
pde,setup_slack_ns,0.197719
pde,synth_cells,25174
pde,timed_endpoints,27759
pde,wire_length_um,2.90567e+06
