name,figure,value
ebu,bench_latency_max_cycles,12
ebu,bench_sustained_rows_per_cycle,1.955
ebu,cell_area_um2,13417.8
ebu,core_area_um2,56661
ebu,die_area_um2,58785.9
ebu,excepted_endpoints,126
ebu,exceptions,12
ebu,hold_slack_ns,0.007506
ebu,max_delays_ns,0.709
ebu,period_ns,0.709
ebu,power_mw,172.593
ebu,setup_slack_ns,0.022293
ebu,synth_cells,62991
ebu,timed_endpoints,71843
ebu,wire_length_um,879931
ebu_eco,bench_latency_max_cycles,12
ebu_eco,bench_sustained_rows_per_cycle,1.955
ebu_eco,cell_area_um2,13417.8
ebu_eco,core_area_um2,56661
ebu_eco,die_area_um2,58785.9
ebu_eco,excepted_endpoints,130
ebu_eco,exceptions,12
ebu_eco,hold_slack_ns,0.007506
ebu_eco,max_delays_ns,0.709
ebu_eco,period_ns,0.709
ebu_eco,power_mw,172.598
ebu_eco,setup_slack_ns,0.022293
ebu_eco,synth_cells,63972
ebu_eco,timed_endpoints,71855
ebu_eco,wire_length_um,880099
