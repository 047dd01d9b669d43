name,figure,value
olmv,bench_cycles_per_mb,129
olmv,cell_area_um2,1.79117e+06
olmv,core_area_um2,5.76991e+06
olmv,die_area_um2,5.9521e+06
olmv,excepted_endpoints,2658
olmv,exceptions,10
olmv,hold_slack_ns,0.016747
olmv,max_delays_ns,8.51
olmv,period_ns,8.51
olmv,power_mw,84.1096
olmv,setup_slack_ns,0.376667
olmv,synth_cells,136336
olmv,timed_endpoints,60208
olmv,wire_length_um,1.29099e+07
