name,figure,value
pde,bench_pixel_stall_cycles,0
pde,bench_window_cycles,31
pde,cell_area_um2,700518
pde,core_area_um2,3.33988e+06
pde,die_area_um2,3.53489e+06
pde,excepted_endpoints,112
pde,exceptions,16
pde,hold_slack_ns,0.077567
pde,max_delays_ns,8.333
pde,period_ns,8.333
pde,power_mw,5.35577
pde,setup_slack_ns,0.311819
pde,synth_cells,24990
pde,timed_endpoints,27326
pde,wire_length_um,2.79534e+06
