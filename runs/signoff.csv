name,figure,value
pde,bench_pixel_stall_cycles,0
pde,bench_window_cycles,31
pde,cell_area_um2,774974
pde,core_area_um2,3.24073e+06
pde,die_area_um2,3.43078e+06
pde,excepted_endpoints,104
pde,exceptions,16
pde,hold_slack_ns,-0.30198
pde,max_delays_ns,8.333
pde,period_ns,8.333
pde,power_mw,9.85319
pde,setup_slack_ns,0.577263
pde,synth_cells,25062
pde,timed_endpoints,26877
pde,wire_length_um,2.68219e+06
