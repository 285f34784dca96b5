name,figure,value
pde,bench_pixel_stall_cycles,0
pde,bench_window_cycles,31
pde,cell_area_um2,731152
pde,core_area_um2,3.40632e+06
pde,die_area_um2,3.60649e+06
pde,excepted_endpoints,106
pde,exceptions,16
pde,hold_slack_ns,0.050795
pde,max_delays_ns,8.333
pde,period_ns,8.333
pde,power_mw,5.96226
pde,setup_slack_ns,0.256713
pde,synth_cells,24990
pde,timed_endpoints,26901
pde,wire_length_um,2.83986e+06
