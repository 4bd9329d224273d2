name,figure,value
ebu,bench_latency_max_cycles,12
ebu,bench_sustained_rows_per_cycle,1.955
ebu,cell_area_um2,13319.7
ebu,core_area_um2,56661
ebu,die_area_um2,58785.9
ebu,excepted_endpoints,130
ebu,exceptions,12
ebu,hold_slack_ns,0.005537
ebu,max_delays_ns,0.709
ebu,period_ns,0.709
ebu,power_mw,172.505
ebu,setup_slack_ns,0.019465
ebu,synth_cells,64149
ebu,timed_endpoints,71855
ebu,wire_length_um,893575
