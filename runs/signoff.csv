name,figure,value
ddic,bench_fifo_overflows,0
ddic,bench_link_mpx_s,66.17
ddic,bench_refresh_latency_cycles,8
ddic,cell_area_um2,1.50763e+06
ddic,core_area_um2,1.24305e+07
ddic,die_area_um2,1.82927e+07
ddic,excepted_endpoints,1840
ddic,exceptions,32
ddic,hold_slack_ns,-0.236488
ddic,max_delays_ns,11.574
ddic,multicycles,11
ddic,period_ns,11.574
ddic,power_mw,33.6433
ddic,setup_slack_ns,-0.119426
ddic,synth_cells,77131
ddic,timed_endpoints,57643
ddic,wire_length_um,7.13797e+06
