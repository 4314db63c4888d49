name,figure,value
mre_engine,bench_command_ack_cycles,10
mre_engine,bench_latency_cycles,13
mre_engine,bench_mpps,530.2
mre_engine,cell_area_um2,9920
mre_engine,core_area_um2,78176.8
mre_engine,die_area_um2,80621.6
mre_engine,excepted_endpoints,5730
mre_engine,exceptions,14
mre_engine,hold_slack_ns,0.006709
mre_engine,max_delays_ns,0.943
mre_engine,period_ns,0.943
mre_engine,power_mw,26.7607
mre_engine,power_outside_macros_mw,7.47339
mre_engine,setup_slack_ns,0.014655
mre_engine,synth_cells,55064
mre_engine,timed_endpoints,50770
mre_engine,wire_length_um,711669
mre_engine_eco,bench_command_ack_cycles,10
mre_engine_eco,bench_latency_cycles,13
mre_engine_eco,bench_mpps,530.2
mre_engine_eco,cell_area_um2,9947.69
mre_engine_eco,core_area_um2,78176.8
mre_engine_eco,die_area_um2,80621.6
mre_engine_eco,excepted_endpoints,5752
mre_engine_eco,exceptions,14
mre_engine_eco,hold_slack_ns,0.011963
mre_engine_eco,max_delays_ns,0.943
mre_engine_eco,period_ns,0.943
mre_engine_eco,power_mw,26.7937
mre_engine_eco,power_outside_macros_mw,7.50645
mre_engine_eco,setup_slack_ns,0.01546
mre_engine_eco,synth_cells,55504
mre_engine_eco,timed_endpoints,50818
mre_engine_eco,wire_length_um,718191
