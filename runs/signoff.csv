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
saddleback_1250,bench_ctb_cycles,398
saddleback_1250,bench_workload_end_ns,20397
saddleback_1250,bench_workload_start_ns,26
saddleback_1250,cell_area_um2,15638.6
saddleback_1250,core_area_um2,45644.5
saddleback_1250,die_area_um2,75557.5
saddleback_1250,excepted_endpoints,0
saddleback_1250,exceptions,2
saddleback_1250,hold_slack_ns,0.015104
saddleback_1250,period_ns,0.8
saddleback_1250,power_mw,181.385
saddleback_1250,setup_slack_ns,0.039706
saddleback_1250,synth_cells,73816
saddleback_1250,timed_endpoints,105762
saddleback_1250,wire_length_um,1.0549e+06
saddleback_eco,bench_ctb_cycles,398
saddleback_eco,bench_workload_end_ns,23176
saddleback_eco,bench_workload_start_ns,29
saddleback_eco,cell_area_um2,15510.9
saddleback_eco,core_area_um2,45644.5
saddleback_eco,die_area_um2,75557.5
saddleback_eco,eco_cells,429
saddleback_eco,excepted_endpoints,0
saddleback_eco,exceptions,2
saddleback_eco,hold_slack_ns,0.017609
saddleback_eco,period_ns,0.909
saddleback_eco,power_mw,159.457
saddleback_eco,setup_slack_ns,0.066403
saddleback_eco,synth_cells,72762
saddleback_eco,timed_endpoints,105670
saddleback_eco,wire_length_um,1.02881e+06
saddleback_fix,bench_ctb_cycles,398
saddleback_fix,bench_workload_end_ns,23176
saddleback_fix,bench_workload_start_ns,29
saddleback_fix,cell_area_um2,15478
saddleback_fix,core_area_um2,45644.5
saddleback_fix,die_area_um2,75557.5
saddleback_fix,excepted_endpoints,0
saddleback_fix,exceptions,2
saddleback_fix,hold_slack_ns,0.017862
saddleback_fix,period_ns,0.909
saddleback_fix,power_mw,159.111
saddleback_fix,setup_slack_ns,0.081993
saddleback_fix,synth_cells,72762
saddleback_fix,timed_endpoints,105670
saddleback_fix,wire_length_um,1.01229e+06
