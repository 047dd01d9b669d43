name,figure,value
olmv,bench_cycles_per_mb,161
olmv,cell_area_um2,1.03283e+06
olmv,core_area_um2,4.57207e+06
olmv,die_area_um2,4.7357e+06
olmv,excepted_endpoints,1464
olmv,exceptions,12
olmv,hold_slack_ns,0.022914
olmv,max_delays_ns,8.51
olmv,period_ns,8.51
olmv,power_mw,37.0627
olmv,setup_slack_ns,0.145361
olmv,synth_cells,98440
olmv,timed_endpoints,31535
olmv,wire_length_um,4.55274e+06
