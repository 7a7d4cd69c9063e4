name,figure,value
saddleback,bench_ctb_cycles,398
saddleback,bench_workload_end_ns,23176
saddleback,bench_workload_start_ns,29
saddleback,cell_area_um2,15235
saddleback,core_area_um2,45644.5
saddleback,die_area_um2,75557.5
saddleback,excepted_endpoints,0
saddleback,exceptions,2
saddleback,hold_slack_ns,0.016735
saddleback,period_ns,0.909
saddleback,power_mw,158.852
saddleback,setup_slack_ns,0.083417
saddleback,synth_cells,73204
saddleback,timed_endpoints,105644
saddleback,wire_length_um,1.02683e+06
saddleback_eco,bench_ctb_cycles,398
saddleback_eco,bench_workload_end_ns,23176
saddleback_eco,bench_workload_start_ns,29
saddleback_eco,cell_area_um2,15271.9
saddleback_eco,core_area_um2,45644.5
saddleback_eco,die_area_um2,75557.5
saddleback_eco,eco_cells,1125
saddleback_eco,excepted_endpoints,0
saddleback_eco,exceptions,2
saddleback_eco,hold_slack_ns,0.017965
saddleback_eco,period_ns,0.909
saddleback_eco,power_mw,159.236
saddleback_eco,setup_slack_ns,0.076798
saddleback_eco,synth_cells,73204
saddleback_eco,timed_endpoints,105644
saddleback_eco,wire_length_um,1.04407e+06
