name,figure,value
khiva_oc,bench_balanced_pairs_per_kcycle,1000
khiva_oc,bench_pairs_per_kcycle,1000
khiva_oc,bench_read_latency_cycles,5
khiva_oc,bench_shuffle_latency_cycles,8
khiva_oc,bench_writeback_latency_cycles,4
khiva_oc,cell_area_um2,5372.7
khiva_oc,core_area_um2,134667
khiva_oc,die_area_um2,134676
khiva_oc,excepted_endpoints,496
khiva_oc,exceptions,8
khiva_oc,hold_slack_ns,0.018589
khiva_oc,max_delays_ns,11
khiva_oc,period_ns,1
khiva_oc,power_mw,327.67
khiva_oc,setup_slack_ns,-0.054562
khiva_oc,synth_cells,13271
khiva_oc,timed_endpoints,29296
khiva_oc,wire_length_um,775161
khiva_part,bench_balanced_pairs_per_kcycle,1000
khiva_part,bench_pairs_per_kcycle,1000
khiva_part,bench_read_latency_cycles,5
khiva_part,bench_shuffle_latency_cycles,8
khiva_part,bench_writeback_latency_cycles,4
khiva_part,cell_area_um2,7542.54
khiva_part,core_area_um2,15418.4
khiva_part,die_area_um2,15418.4
khiva_part,excepted_endpoints,0
khiva_part,exceptions,2
khiva_part,hold_slack_ns,0.008697
khiva_part,period_ns,1
khiva_part,power_mw,75.5772
khiva_part,setup_slack_ns,-0.008778
khiva_part,synth_cells,37547
khiva_part,timed_endpoints,28180
khiva_part,wire_length_um,561599
