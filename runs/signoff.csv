name,figure,value
plumbline,bench_idle_end_ns,15176
plumbline,bench_idle_start_ns,360
plumbline,bench_weightset_cycles,29420
plumbline,bench_workload_end_ns,71175
plumbline,bench_workload_start_ns,6016
plumbline,cell_area_um2,14252.3
plumbline,core_area_um2,39545.5
plumbline,die_area_um2,40660.9
plumbline,excepted_endpoints,353
plumbline,exceptions,15
plumbline,hold_slack_ns,0.009239
plumbline,max_delays_ns,0.7407
plumbline,period_ns,0.7407
plumbline,power_mw,86.2313
plumbline,setup_slack_ns,0.013853
plumbline,synth_cells,82738
plumbline,timed_endpoints,88682
plumbline,wire_length_um,682469
