name,figure,value
velvetleaf_ime,bench_request_latency_cycles,2
velvetleaf_ime,bench_return_latency_cycles,10
velvetleaf_ime,bench_throughput_gbps,34.006
velvetleaf_ime,bench_workload_window_end_ns,9227.4
velvetleaf_ime,bench_workload_window_start_ns,5463.4
velvetleaf_ime,cell_area_um2,7693.41
velvetleaf_ime,core_area_um2,17657
velvetleaf_ime,die_area_um2,18478.1
velvetleaf_ime,excepted_endpoints,14558
velvetleaf_ime,exceptions,9
velvetleaf_ime,hold_slack_ns,0.010945
velvetleaf_ime,max_delays_ns,10.941
velvetleaf_ime,period_ns,0.941
velvetleaf_ime,power_mw,92.4931
velvetleaf_ime,setup_slack_ns,0.125157
velvetleaf_ime,synth_cells,37417
velvetleaf_ime,timed_endpoints,37645
velvetleaf_ime,wire_length_um,319711
velvetleaf_ime_1200,bench_request_latency_cycles,2
velvetleaf_ime_1200,bench_return_latency_cycles,10
velvetleaf_ime_1200,bench_throughput_gbps,38.415
velvetleaf_ime_1200,bench_workload_window_end_ns,8729.8
velvetleaf_ime_1200,bench_workload_window_start_ns,5397.8
velvetleaf_ime_1200,cell_area_um2,7707.35
velvetleaf_ime_1200,core_area_um2,17657
velvetleaf_ime_1200,die_area_um2,18478.1
velvetleaf_ime_1200,excepted_endpoints,14558
velvetleaf_ime_1200,exceptions,9
velvetleaf_ime_1200,hold_slack_ns,0.011147
velvetleaf_ime_1200,max_delays_ns,10.833
velvetleaf_ime_1200,period_ns,0.833
velvetleaf_ime_1200,power_mw,105.335
velvetleaf_ime_1200,setup_slack_ns,0.077944
velvetleaf_ime_1200,synth_cells,37767
velvetleaf_ime_1200,timed_endpoints,37645
velvetleaf_ime_1200,wire_length_um,327677
velvetleaf_ime_1200_eco1,bench_request_latency_cycles,2
velvetleaf_ime_1200_eco1,bench_return_latency_cycles,10
velvetleaf_ime_1200_eco1,bench_throughput_gbps,38.415
velvetleaf_ime_1200_eco1,bench_workload_window_end_ns,8729.8
velvetleaf_ime_1200_eco1,bench_workload_window_start_ns,5397.8
velvetleaf_ime_1200_eco1,cell_area_um2,7709.35
velvetleaf_ime_1200_eco1,core_area_um2,17657
velvetleaf_ime_1200_eco1,die_area_um2,18478.1
velvetleaf_ime_1200_eco1,excepted_endpoints,14560
velvetleaf_ime_1200_eco1,exceptions,9
velvetleaf_ime_1200_eco1,hold_slack_ns,0.011147
velvetleaf_ime_1200_eco1,max_delays_ns,10.833
velvetleaf_ime_1200_eco1,period_ns,0.833
velvetleaf_ime_1200_eco1,power_mw,105.338
velvetleaf_ime_1200_eco1,setup_slack_ns,0.077084
velvetleaf_ime_1200_eco1,synth_cells,39013
velvetleaf_ime_1200_eco1,timed_endpoints,37650
velvetleaf_ime_1200_eco1,wire_length_um,327809
velvetleaf_ime_1200_eco2,bench_request_latency_cycles,2
velvetleaf_ime_1200_eco2,bench_return_latency_cycles,10
velvetleaf_ime_1200_eco2,bench_throughput_gbps,38.415
velvetleaf_ime_1200_eco2,bench_workload_window_end_ns,8729.8
velvetleaf_ime_1200_eco2,bench_workload_window_start_ns,5397.8
velvetleaf_ime_1200_eco2,cell_area_um2,7846.84
velvetleaf_ime_1200_eco2,core_area_um2,17657
velvetleaf_ime_1200_eco2,die_area_um2,18478.1
velvetleaf_ime_1200_eco2,excepted_endpoints,14560
velvetleaf_ime_1200_eco2,exceptions,9
velvetleaf_ime_1200_eco2,hold_slack_ns,0.011147
velvetleaf_ime_1200_eco2,max_delays_ns,10.833
velvetleaf_ime_1200_eco2,period_ns,0.833
velvetleaf_ime_1200_eco2,power_mw,105.344
velvetleaf_ime_1200_eco2,setup_slack_ns,0.077126
velvetleaf_ime_1200_eco2,synth_cells,37898
velvetleaf_ime_1200_eco2,timed_endpoints,37650
velvetleaf_ime_1200_eco2,wire_length_um,328599
velvetleaf_ime_1200_spares,bench_request_latency_cycles,2
velvetleaf_ime_1200_spares,bench_return_latency_cycles,10
velvetleaf_ime_1200_spares,bench_throughput_gbps,38.415
velvetleaf_ime_1200_spares,bench_workload_window_end_ns,8729.8
velvetleaf_ime_1200_spares,bench_workload_window_start_ns,5397.8
velvetleaf_ime_1200_spares,cell_area_um2,7846.84
velvetleaf_ime_1200_spares,core_area_um2,17657
velvetleaf_ime_1200_spares,die_area_um2,18478.1
velvetleaf_ime_1200_spares,excepted_endpoints,14560
velvetleaf_ime_1200_spares,exceptions,9
velvetleaf_ime_1200_spares,hold_slack_ns,0.011147
velvetleaf_ime_1200_spares,max_delays_ns,10.833
velvetleaf_ime_1200_spares,period_ns,0.833
velvetleaf_ime_1200_spares,power_mw,105.344
velvetleaf_ime_1200_spares,setup_slack_ns,0.077904
velvetleaf_ime_1200_spares,synth_cells,39013
velvetleaf_ime_1200_spares,timed_endpoints,37650
velvetleaf_ime_1200_spares,wire_length_um,328532
velvetleaf_ime_eco1,bench_request_latency_cycles,2
velvetleaf_ime_eco1,bench_return_latency_cycles,10
velvetleaf_ime_eco1,bench_throughput_gbps,34.006
velvetleaf_ime_eco1,bench_workload_window_end_ns,9227.4
velvetleaf_ime_eco1,bench_workload_window_start_ns,5463.4
velvetleaf_ime_eco1,cell_area_um2,7695.41
velvetleaf_ime_eco1,core_area_um2,17657
velvetleaf_ime_eco1,die_area_um2,18478.1
velvetleaf_ime_eco1,excepted_endpoints,14560
velvetleaf_ime_eco1,exceptions,9
velvetleaf_ime_eco1,hold_slack_ns,0.010945
velvetleaf_ime_eco1,max_delays_ns,10.941
velvetleaf_ime_eco1,period_ns,0.941
velvetleaf_ime_eco1,power_mw,92.4955
velvetleaf_ime_eco1,setup_slack_ns,0.125157
velvetleaf_ime_eco1,synth_cells,37352
velvetleaf_ime_eco1,timed_endpoints,37650
velvetleaf_ime_eco1,wire_length_um,319879
velvetleaf_ime_eco2,bench_request_latency_cycles,2
velvetleaf_ime_eco2,bench_return_latency_cycles,10
velvetleaf_ime_eco2,bench_throughput_gbps,34.006
velvetleaf_ime_eco2,bench_workload_window_end_ns,9227.4
velvetleaf_ime_eco2,bench_workload_window_start_ns,5463.4
velvetleaf_ime_eco2,cell_area_um2,7851.34
velvetleaf_ime_eco2,core_area_um2,17657
velvetleaf_ime_eco2,die_area_um2,18478.1
velvetleaf_ime_eco2,excepted_endpoints,14560
velvetleaf_ime_eco2,exceptions,9
velvetleaf_ime_eco2,hold_slack_ns,0.010945
velvetleaf_ime_eco2,max_delays_ns,10.941
velvetleaf_ime_eco2,period_ns,0.941
velvetleaf_ime_eco2,power_mw,92.5022
velvetleaf_ime_eco2,setup_slack_ns,0.125069
velvetleaf_ime_eco2,synth_cells,37417
velvetleaf_ime_eco2,timed_endpoints,37650
velvetleaf_ime_eco2,wire_length_um,320797
velvetleaf_ime_lanes2,bench_request_latency_cycles,2
velvetleaf_ime_lanes2,bench_return_latency_cycles,12
velvetleaf_ime_lanes2,bench_throughput_gbps,17.003
velvetleaf_ime_lanes2,bench_workload_window_end_ns,9227.4
velvetleaf_ime_lanes2,bench_workload_window_start_ns,5463.4
velvetleaf_ime_lanes2,cell_area_um2,5506.69
velvetleaf_ime_lanes2,core_area_um2,14283.9
velvetleaf_ime_lanes2,die_area_um2,15023.4
velvetleaf_ime_lanes2,excepted_endpoints,11444
velvetleaf_ime_lanes2,exceptions,9
velvetleaf_ime_lanes2,hold_slack_ns,0.009987
velvetleaf_ime_lanes2,max_delays_ns,10.941
velvetleaf_ime_lanes2,period_ns,0.941
velvetleaf_ime_lanes2,power_mw,73.9603
velvetleaf_ime_lanes2,setup_slack_ns,0.120994
velvetleaf_ime_lanes2,synth_cells,26072
velvetleaf_ime_lanes2,timed_endpoints,29910
velvetleaf_ime_lanes2,wire_length_um,224273
velvetleaf_ime_spares,bench_request_latency_cycles,2
velvetleaf_ime_spares,bench_return_latency_cycles,10
velvetleaf_ime_spares,bench_throughput_gbps,34.006
velvetleaf_ime_spares,bench_workload_window_end_ns,9227.4
velvetleaf_ime_spares,bench_workload_window_start_ns,5463.4
velvetleaf_ime_spares,cell_area_um2,7851.34
velvetleaf_ime_spares,core_area_um2,17657
velvetleaf_ime_spares,die_area_um2,18478.1
velvetleaf_ime_spares,excepted_endpoints,14560
velvetleaf_ime_spares,exceptions,9
velvetleaf_ime_spares,hold_slack_ns,0.010945
velvetleaf_ime_spares,max_delays_ns,10.941
velvetleaf_ime_spares,period_ns,0.941
velvetleaf_ime_spares,power_mw,92.5021
velvetleaf_ime_spares,setup_slack_ns,0.125069
velvetleaf_ime_spares,synth_cells,37352
velvetleaf_ime_spares,timed_endpoints,37650
velvetleaf_ime_spares,wire_length_um,320732
