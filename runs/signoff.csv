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
saddleback_eco,bench_ctb_cycles,398
saddleback_eco,bench_workload_end_ns,23176
saddleback_eco,bench_workload_start_ns,29
saddleback_eco,cell_area_um2,15777.7
saddleback_eco,core_area_um2,45644.5
saddleback_eco,die_area_um2,75557.5
saddleback_eco,eco_cells,675
saddleback_eco,excepted_endpoints,0
saddleback_eco,exceptions,2
saddleback_eco,hold_slack_ns,0.004528
saddleback_eco,period_ns,0.909
saddleback_eco,power_mw,159.17
saddleback_eco,setup_slack_ns,0.060992
saddleback_eco,synth_cells,73204
saddleback_eco,timed_endpoints,105460
saddleback_eco,wire_length_um,1.02728e+06
