name,figure,value
saddleback,bench_ctb_cycles,398
saddleback,bench_workload_end_ns,23171
saddleback,bench_workload_start_ns,44
saddleback,cell_area_um2,15894.8
saddleback,core_area_um2,45929.8
saddleback,die_area_um2,76023.6
saddleback,excepted_endpoints,0
saddleback,exceptions,2
saddleback,hold_slack_ns,0.011436
saddleback,period_ns,0.909
saddleback,power_mw,159.79
saddleback,setup_slack_ns,0.078047
saddleback,synth_cells,73024
saddleback,timed_endpoints,105680
saddleback,wire_length_um,1.00789e+06
