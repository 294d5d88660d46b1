name,figure,value
ddic,bench_fifo_overflows,0
ddic,bench_link_mpx_s,66.17
ddic,bench_refresh_latency_cycles,8
ddic,cell_area_um2,1.54498e+06
ddic,cell_power_mw,18.8609
ddic,core_area_um2,1.24271e+07
ddic,die_area_um2,1.82927e+07
ddic,excepted_endpoints,1775
ddic,exceptions,32
ddic,hold_slack_ns,0.054469
ddic,max_delays_ns,11.574
ddic,multicycles,11
ddic,period_ns,11.574
ddic,power_mw,25.8126
ddic,setup_slack_ns,0.168638
ddic,synth_cells,78461
ddic,timed_endpoints,59041
ddic,wire_length_um,7.43553e+06
