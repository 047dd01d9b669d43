name,figure,value
olmv,bench_cycles_per_mb,129
olmv,cell_area_um2,1.79086e+06
olmv,core_area_um2,5.76991e+06
olmv,die_area_um2,5.9521e+06
olmv,excepted_endpoints,2642
olmv,exceptions,10
olmv,hold_slack_ns,0.023028
olmv,max_delays_ns,8.51
olmv,period_ns,8.51
olmv,power_mw,82.6195
olmv,setup_slack_ns,-3.21879
olmv,synth_cells,136336
olmv,timed_endpoints,60200
olmv,wire_length_um,1.28054e+07
