name,figure,value
medora_trf,bench_cycles_per_cluster,8
medora_trf,bench_virus_bank_busy,1
medora_trf,bench_virus_from_ns,1200
medora_trf,bench_virus_lanes_busy,0.9062
medora_trf,bench_virus_store_writes_per_update,2
medora_trf,bench_virus_to_ns,5360
medora_trf,bench_workload_from_ns,3652
medora_trf,bench_workload_to_ns,24452
medora_trf,cell_area_um2,9158.27
medora_trf,core_area_um2,29859.8
medora_trf,die_area_um2,30797.6
medora_trf,excepted_endpoints,4
medora_trf,exceptions,8
medora_trf,hold_slack_ns,0.009557
medora_trf,max_delays_ns,0.1
medora_trf,period_ns,1.039
medora_trf,power_mw,41.5527
medora_trf,setup_slack_ns,0.032326
medora_trf,synth_cells,58480
medora_trf,timed_endpoints,45808
medora_trf,wire_length_um,490711
medora_trf_1002,bench_cycles_per_cluster,8
medora_trf_1002,bench_virus_bank_busy,1
medora_trf_1002,bench_virus_from_ns,1151
medora_trf_1002,bench_virus_lanes_busy,0.9062
medora_trf_1002,bench_virus_store_writes_per_update,2
medora_trf_1002,bench_virus_to_ns,5143
medora_trf_1002,bench_workload_from_ns,3504
medora_trf_1002,bench_workload_to_ns,23464
medora_trf_1002,cell_area_um2,9087.15
medora_trf_1002,core_area_um2,29859.8
medora_trf_1002,die_area_um2,30797.6
medora_trf_1002,excepted_endpoints,4
medora_trf_1002,exceptions,8
medora_trf_1002,hold_slack_ns,0.010639
medora_trf_1002,max_delays_ns,0.1
medora_trf_1002,period_ns,0.998
medora_trf_1002,power_mw,42.8665
medora_trf_1002,setup_slack_ns,0.035003
medora_trf_1002,synth_cells,58856
medora_trf_1002,timed_endpoints,45788
medora_trf_1002,wire_length_um,485319
medora_trf_eco1,bench_cycles_per_cluster,8
medora_trf_eco1,bench_virus_bank_busy,1
medora_trf_eco1,bench_virus_from_ns,1200
medora_trf_eco1,bench_virus_lanes_busy,0.9062
medora_trf_eco1,bench_virus_store_writes_per_update,2
medora_trf_eco1,bench_virus_to_ns,5360
medora_trf_eco1,bench_workload_from_ns,3652
medora_trf_eco1,bench_workload_to_ns,24452
medora_trf_eco1,cell_area_um2,9167.64
medora_trf_eco1,core_area_um2,29859.8
medora_trf_eco1,die_area_um2,30797.6
medora_trf_eco1,excepted_endpoints,4
medora_trf_eco1,exceptions,8
medora_trf_eco1,hold_slack_ns,0.009557
medora_trf_eco1,max_delays_ns,0.1
medora_trf_eco1,period_ns,1.039
medora_trf_eco1,power_mw,41.6502
medora_trf_eco1,setup_slack_ns,0.029991
medora_trf_eco1,synth_cells,57982
medora_trf_eco1,timed_endpoints,45788
medora_trf_eco1,wire_length_um,496789
medora_trf_eco2,bench_cycles_per_cluster,8
medora_trf_eco2,bench_virus_bank_busy,1
medora_trf_eco2,bench_virus_from_ns,1151
medora_trf_eco2,bench_virus_lanes_busy,0.9062
medora_trf_eco2,bench_virus_store_writes_per_update,2
medora_trf_eco2,bench_virus_to_ns,5143
medora_trf_eco2,bench_workload_from_ns,3504
medora_trf_eco2,bench_workload_to_ns,23464
medora_trf_eco2,cell_area_um2,9167.79
medora_trf_eco2,core_area_um2,29859.8
medora_trf_eco2,die_area_um2,30797.6
medora_trf_eco2,excepted_endpoints,4
medora_trf_eco2,exceptions,8
medora_trf_eco2,hold_slack_ns,0.010242
medora_trf_eco2,max_delays_ns,0.1
medora_trf_eco2,period_ns,0.998
medora_trf_eco2,power_mw,43.0764
medora_trf_eco2,setup_slack_ns,0.035177
medora_trf_eco2,synth_cells,57521
medora_trf_eco2,timed_endpoints,45870
medora_trf_eco2,wire_length_um,499535
medora_trf_lp,bench_cycles_per_cluster,8
medora_trf_lp,bench_virus_bank_busy,1
medora_trf_lp,bench_virus_from_ns,1151
medora_trf_lp,bench_virus_lanes_busy,0.9062
medora_trf_lp,bench_virus_store_writes_per_update,2
medora_trf_lp,bench_virus_to_ns,5143
medora_trf_lp,bench_workload_from_ns,3504
medora_trf_lp,bench_workload_to_ns,23464
medora_trf_lp,cell_area_um2,9169.92
medora_trf_lp,core_area_um2,29859.8
medora_trf_lp,die_area_um2,30797.6
medora_trf_lp,excepted_endpoints,4
medora_trf_lp,exceptions,8
medora_trf_lp,hold_slack_ns,0.010936
medora_trf_lp,max_delays_ns,0.1
medora_trf_lp,period_ns,0.998
medora_trf_lp,power_mw,40.7774
medora_trf_lp,setup_slack_ns,0.031685
medora_trf_lp,synth_cells,57942
medora_trf_lp,timed_endpoints,46254
medora_trf_lp,wire_length_um,499519
medora_trf_spare,bench_cycles_per_cluster,8
medora_trf_spare,bench_virus_bank_busy,1
medora_trf_spare,bench_virus_from_ns,1151
medora_trf_spare,bench_virus_lanes_busy,0.9062
medora_trf_spare,bench_virus_store_writes_per_update,2
medora_trf_spare,bench_virus_to_ns,5143
medora_trf_spare,bench_workload_from_ns,3504
medora_trf_spare,bench_workload_to_ns,23464
medora_trf_spare,cell_area_um2,9167.79
medora_trf_spare,core_area_um2,29859.8
medora_trf_spare,die_area_um2,30797.6
medora_trf_spare,excepted_endpoints,4
medora_trf_spare,exceptions,8
medora_trf_spare,hold_slack_ns,0.010236
medora_trf_spare,max_delays_ns,0.1
medora_trf_spare,period_ns,0.998
medora_trf_spare,power_mw,43.075
medora_trf_spare,setup_slack_ns,0.035177
medora_trf_spare,synth_cells,58856
medora_trf_spare,timed_endpoints,45870
medora_trf_spare,wire_length_um,499326
