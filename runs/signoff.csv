name,figure,value
ebu,bench_latency_max_cycles,12
ebu,bench_sustained_rows_per_cycle,1.955
ebu,cell_area_um2,13621.5
ebu,core_area_um2,56661
ebu,die_area_um2,58785.9
ebu,excepted_endpoints,180
ebu,exceptions,13
ebu,hold_slack_ns,0.002699
ebu,max_delays_ns,15.709
ebu,period_ns,0.709
ebu,power_mw,173.155
ebu,setup_slack_ns,0.046144
ebu,synth_cells,66179
ebu,timed_endpoints,73921
ebu,wire_length_um,918055
ebu64,bench_latency_max_cycles,16
ebu64,bench_sustained_rows_per_cycle,1
ebu64,cell_area_um2,11255
ebu64,core_area_um2,54113.8
ebu64,die_area_um2,56192.1
ebu64,excepted_endpoints,180
ebu64,exceptions,13
ebu64,hold_slack_ns,0.006917
ebu64,max_delays_ns,15.709
ebu64,period_ns,0.709
ebu64,power_mw,140.109
ebu64,setup_slack_ns,0.017388
ebu64,synth_cells,52084
ebu64,timed_endpoints,69003
ebu64,wire_length_um,730423
ebu_1500,bench_latency_max_cycles,12
ebu_1500,bench_sustained_rows_per_cycle,1.955
ebu_1500,cell_area_um2,13621.5
ebu_1500,core_area_um2,56661
ebu_1500,die_area_um2,58785.9
ebu_1500,excepted_endpoints,180
ebu_1500,exceptions,13
ebu_1500,hold_slack_ns,0.002699
ebu_1500,max_delays_ns,15.667
ebu_1500,period_ns,0.667
ebu_1500,power_mw,183.957
ebu_1500,setup_slack_ns,0.004144
ebu_1500,synth_cells,66179
ebu_1500,timed_endpoints,73921
ebu_1500,wire_length_um,918055
