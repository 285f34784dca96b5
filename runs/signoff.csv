name,figure,value
pde,bench_pixel_stall_cycles,0
pde,bench_window_cycles,31
pde,cell_area_um2,730223
pde,core_area_um2,3.40555e+06
pde,die_area_um2,3.60489e+06
pde,excepted_endpoints,104
pde,exceptions,16
pde,hold_slack_ns,0.050596
pde,max_delays_ns,8.333
pde,period_ns,8.333
pde,power_mw,6.26263
pde,setup_slack_ns,0.939277
pde,synth_cells,25020
pde,timed_endpoints,26893
pde,wire_length_um,2.78487e+06
