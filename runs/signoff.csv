name,figure,value
mre_engine,bench_command_ack_cycles,10
mre_engine,bench_latency_cycles,13
mre_engine,bench_mpps,530.2
mre_engine,cell_area_um2,10251.2
mre_engine,core_area_um2,78176.8
mre_engine,die_area_um2,80621.6
mre_engine,excepted_endpoints,5522
mre_engine,exceptions,16
mre_engine,hold_slack_ns,0.003972
mre_engine,max_delays_ns,0.943
mre_engine,period_ns,0.943
mre_engine,power_mw,28.1927
mre_engine,setup_slack_ns,0.000324
mre_engine,synth_cells,55064
mre_engine,timed_endpoints,50504
mre_engine,wire_length_um,715358
mre_engine_eco,bench_command_ack_cycles,10
mre_engine_eco,bench_latency_cycles,13
mre_engine_eco,bench_mpps,530.2
mre_engine_eco,cell_area_um2,10277.9
mre_engine_eco,core_area_um2,78176.8
mre_engine_eco,die_area_um2,80621.6
mre_engine_eco,excepted_endpoints,5544
mre_engine_eco,exceptions,16
mre_engine_eco,hold_slack_ns,0.007249
mre_engine_eco,max_delays_ns,0.943
mre_engine_eco,period_ns,0.943
mre_engine_eco,power_mw,28.2273
mre_engine_eco,setup_slack_ns,0.01248
mre_engine_eco,synth_cells,55504
mre_engine_eco,timed_endpoints,50552
mre_engine_eco,wire_length_um,721856
