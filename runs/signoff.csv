name,figure,value
tag_bank,bench_lookups_per_kcycle,1000
tag_bank,bench_mbist_cycles,5226
tag_bank,bench_same_bank_lookups_per_kcycle,500
tag_bank,bench_training_latency_cycles,5
tag_bank,cell_area_um2,4328.41
tag_bank,core_area_um2,20590.8
tag_bank,die_area_um2,21218.3
tag_bank,excepted_endpoints,0
tag_bank,exceptions,8
tag_bank,hold_slack_ns,-0.003637
tag_bank,period_ns,0.909
tag_bank,power_mw,57.2495
tag_bank,setup_slack_ns,-0.460236
tag_bank,synth_cells,26977
tag_bank,timed_endpoints,42688
tag_bank,wire_length_um,250277
