name,figure,value
medora_trf,bench_cycles_per_cluster,8.1
medora_trf,bench_workload_from_ns,3165
medora_trf,bench_workload_to_ns,23965
medora_trf,cell_area_um2,9222.29
medora_trf,core_area_um2,29859.8
medora_trf,die_area_um2,30797.6
medora_trf,excepted_endpoints,4
medora_trf,exceptions,8
medora_trf,hold_slack_ns,0.009379
medora_trf,max_delays_ns,0.1
medora_trf,period_ns,1.039
medora_trf,power_mw,71.4419
medora_trf,setup_slack_ns,0.033225
medora_trf,synth_cells,58017
medora_trf,timed_endpoints,45808
medora_trf,wire_length_um,493263
