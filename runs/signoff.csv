name,figure,value
ahc_cluster,bench_block_atomics_per_kcycle,1999
ahc_cluster,bench_hit_latency_cycles,9
ahc_cluster,bench_slice_atomics_per_kcycle,1000
ahc_cluster,cell_area_um2,12451.9
ahc_cluster,core_area_um2,321455
ahc_cluster,die_area_um2,326674
ahc_cluster,excepted_endpoints,172
ahc_cluster,exceptions,11
ahc_cluster,hold_slack_ns,0.007816
ahc_cluster,max_delays_ns,1.25
ahc_cluster,period_ns,1.25
ahc_cluster,power_mw,213.813
ahc_cluster,setup_slack_ns,0.024285
ahc_cluster,synth_cells,54931
ahc_cluster,timed_endpoints,105378
ahc_cluster,wire_length_um,2.19404e+06
ahc_cluster_eco,bench_block_atomics_per_kcycle,1999
ahc_cluster_eco,bench_hit_latency_cycles,9
ahc_cluster_eco,bench_slice_atomics_per_kcycle,1000
ahc_cluster_eco,cell_area_um2,12601.9
ahc_cluster_eco,core_area_um2,321455
ahc_cluster_eco,die_area_um2,326674
ahc_cluster_eco,eco_changed_cells_pct,5.25596
ahc_cluster_eco,excepted_endpoints,172
ahc_cluster_eco,exceptions,11
ahc_cluster_eco,hold_slack_ns,0.008234
ahc_cluster_eco,max_delays_ns,1.25
ahc_cluster_eco,period_ns,1.25
ahc_cluster_eco,power_mw,213.495
ahc_cluster_eco,setup_slack_ns,0.044467
ahc_cluster_eco,synth_cells,54931
ahc_cluster_eco,timed_endpoints,105378
ahc_cluster_eco,wire_length_um,2.24362e+06
ahc_slice,bench_block_atomics_per_kcycle,2000
ahc_slice,bench_hit_latency_cycles,9
ahc_slice,bench_slice_atomics_per_kcycle,1000
ahc_slice,cell_area_um2,12082
ahc_slice,core_area_um2,24970.8
ahc_slice,die_area_um2,24970.8
ahc_slice,excepted_endpoints,0
ahc_slice,exceptions,4
ahc_slice,hold_slack_ns,0.007935
ahc_slice,period_ns,1.25
ahc_slice,power_mw,25.7088
ahc_slice,setup_slack_ns,0.009756
ahc_slice,synth_cells,74142
ahc_slice,timed_endpoints,64518
ahc_slice,wire_length_um,728790
