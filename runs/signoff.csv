name,figure,value
saddleback,bench_ctb_cycles,398
saddleback,bench_workload_end_ns,23176
saddleback,bench_workload_start_ns,29
saddleback,cell_area_um2,15739.9
saddleback,core_area_um2,45644.5
saddleback,die_area_um2,75557.5
saddleback,excepted_endpoints,0
saddleback,exceptions,2
saddleback,hold_slack_ns,0.004528
saddleback,period_ns,0.909
saddleback,power_mw,158.789
saddleback,setup_slack_ns,0.076001
saddleback,synth_cells,73204
saddleback,timed_endpoints,105460
saddleback,wire_length_um,1.01148e+06
