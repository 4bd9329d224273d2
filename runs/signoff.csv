name,figure,value
ebu,bench_latency_max_cycles,12
ebu,bench_sustained_rows_per_cycle,1.955
ebu,cell_area_um2,13014.9
ebu,core_area_um2,56661
ebu,die_area_um2,58785.9
ebu,excepted_endpoints,116
ebu,exceptions,12
ebu,hold_slack_ns,0.005177
ebu,max_delays_ns,0.709
ebu,period_ns,0.709
ebu,power_mw,172.35
ebu,setup_slack_ns,0.001481
ebu,synth_cells,61133
ebu,timed_endpoints,71806
ebu,wire_length_um,862496
