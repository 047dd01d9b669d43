name,figure,value
olmv,bench_cycles_per_mb,169
olmv,cell_area_um2,1.04202e+06
olmv,core_area_um2,4.68836e+06
olmv,die_area_um2,4.84921e+06
olmv,excepted_endpoints,1648
olmv,exceptions,10
olmv,hold_slack_ns,0.024773
olmv,max_delays_ns,8.51
olmv,period_ns,8.51
olmv,power_mw,39.119
olmv,setup_slack_ns,0.121674
olmv,synth_cells,95407
olmv,timed_endpoints,30441
olmv,wire_length_um,4.89165e+06
