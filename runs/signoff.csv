name,figure,value
plumbline,bench_idle_end_ns,15176
plumbline,bench_idle_start_ns,360
plumbline,bench_weightset_cycles,29880
plumbline,bench_workload_end_ns,72198
plumbline,bench_workload_start_ns,6016
plumbline,cell_area_um2,12535.7
plumbline,core_area_um2,36941.9
plumbline,die_area_um2,37998.3
plumbline,excepted_endpoints,355
plumbline,exceptions,15
plumbline,hold_slack_ns,0.009483
plumbline,max_delays_ns,0.7407
plumbline,period_ns,0.7407
plumbline,power_mw,86.7848
plumbline,setup_slack_ns,0.012651
plumbline,synth_cells,71530
plumbline,timed_endpoints,81335
plumbline,wire_length_um,669201
plumbline_1g5,bench_idle_end_ns,13687
plumbline_1g5,bench_idle_start_ns,355
plumbline_1g5,bench_weightset_cycles,29880
plumbline_1g5,bench_workload_end_ns,64984
plumbline_1g5,bench_workload_start_ns,5431
plumbline_1g5,cell_area_um2,12521.8
plumbline_1g5,core_area_um2,36941.9
plumbline_1g5,die_area_um2,37998.3
plumbline_1g5,excepted_endpoints,355
plumbline_1g5,exceptions,15
plumbline_1g5,hold_slack_ns,0.004421
plumbline_1g5,max_delays_ns,0.6666
plumbline_1g5,period_ns,0.6666
plumbline_1g5,power_mw,96.9052
plumbline_1g5,setup_slack_ns,0.023035
plumbline_1g5,synth_cells,71107
plumbline_1g5,timed_endpoints,81335
plumbline_1g5,wire_length_um,652554
plumbline_l8,bench_idle_end_ns,15176
plumbline_l8,bench_idle_start_ns,360
plumbline_l8,bench_weightset_cycles,17592
plumbline_l8,bench_workload_end_ns,42613
plumbline_l8,bench_workload_start_ns,3741
plumbline_l8,cell_area_um2,16588.8
plumbline_l8,core_area_um2,42710.3
plumbline_l8,die_area_um2,43817.2
plumbline_l8,excepted_endpoints,355
plumbline_l8,exceptions,15
plumbline_l8,hold_slack_ns,0.009918
plumbline_l8,max_delays_ns,0.7407
plumbline_l8,period_ns,0.7407
plumbline_l8,power_mw,109.625
plumbline_l8,setup_slack_ns,0.016558
plumbline_l8,synth_cells,93772
plumbline_l8,timed_endpoints,102712
plumbline_l8,wire_length_um,875629
