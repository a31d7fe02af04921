name,figure,value
llc_slice,bench_distinct_end_ns,1561.11
llc_slice,bench_distinct_start_ns,288.015
llc_slice,bench_lookups_per_kcycle,1000
llc_slice,bench_mbist_cycles,5226
llc_slice,bench_mbist_end_ns,10324.1
llc_slice,bench_mbist_start_ns,5573.7
llc_slice,bench_same_bank_end_ns,2832.38
llc_slice,bench_same_bank_lookups_per_kcycle,500
llc_slice,bench_same_bank_start_ns,1563.84
llc_slice,bench_training_latency_cycles,5
llc_slice,bench_workload_end_ns,3028.8
llc_slice,bench_workload_start_ns,287.105
llc_slice,cell_area_um2,3003.73
llc_slice,core_area_um2,253117
llc_slice,die_area_um2,255542
llc_slice,excepted_endpoints,5203
llc_slice,exceptions,47
llc_slice,hold_slack_ns,0.006146
llc_slice,max_delays_ns,15.909
llc_slice,period_ns,0.909
llc_slice,power_mw,490.085
llc_slice,setup_slack_ns,0.018865
llc_slice,synth_cells,12542
llc_slice,timed_endpoints,29536
llc_slice,wire_length_um,632431
tag_bank,bench_distinct_end_ns,1561.11
tag_bank,bench_distinct_start_ns,288.015
tag_bank,bench_lookups_per_kcycle,1000
tag_bank,bench_mbist_cycles,5226
tag_bank,bench_mbist_end_ns,10324.1
tag_bank,bench_mbist_start_ns,5573.7
tag_bank,bench_same_bank_end_ns,2832.38
tag_bank,bench_same_bank_lookups_per_kcycle,500
tag_bank,bench_same_bank_start_ns,1563.84
tag_bank,bench_training_latency_cycles,5
tag_bank,bench_workload_end_ns,3028.8
tag_bank,bench_workload_start_ns,287.105
tag_bank,cell_area_um2,4353.47
tag_bank,core_area_um2,22085.9
tag_bank,die_area_um2,22733.9
tag_bank,excepted_endpoints,0
tag_bank,exceptions,8
tag_bank,hold_slack_ns,0.006838
tag_bank,period_ns,0.909
tag_bank,power_mw,59.7256
tag_bank,setup_slack_ns,0.007374
tag_bank,synth_cells,26906
tag_bank,timed_endpoints,43224
tag_bank,wire_length_um,247349
