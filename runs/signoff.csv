name,figure,value
pde,bench_pixel_stall_cycles,0
pde,bench_rate_window_cycles,75.4
pde,bench_window_cycles,31
pde,cell_area_um2,733306
pde,core_area_um2,3.33988e+06
pde,die_area_um2,3.53489e+06
pde,excepted_endpoints,108
pde,exceptions,16
pde,hold_slack_ns,0.079757
pde,max_delays_ns,8.333
pde,period_ns,8.333
pde,power_mw,5.56573
pde,setup_slack_ns,0.351725
pde,synth_cells,25372
pde,timed_endpoints,28184
pde,wire_length_um,2.88115e+06
