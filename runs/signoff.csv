name,figure,value
atu_slice,bench_cycles,9599
atu_slice,bench_dirwrite_translations_per_kcycle,3752
atu_slice,bench_hit_latency_max,11
atu_slice,bench_idle_end_ns,5649
atu_slice,bench_idle_start_ns,3871
atu_slice,bench_miss_latency_max,11
atu_slice,bench_onebank_table_writes_per_kcycle,250
atu_slice,bench_onebank_translations_per_kcycle,3503
atu_slice,bench_table_writes_per_kcycle,250
atu_slice,bench_translations_per_kcycle,4000
atu_slice,bench_workload_end_ns,8515
atu_slice,bench_workload_start_ns,5784
atu_slice,cell_area_um2,3526.99
atu_slice,core_area_um2,15935.4
atu_slice,die_area_um2,15935.4
atu_slice,excepted_endpoints,0
atu_slice,exceptions,1
atu_slice,hold_slack_ns,0.007902
atu_slice,period_ns,0.8889
atu_slice,power_mw,51.2048
atu_slice,setup_slack_ns,0.024528
atu_slice,synth_cells,13719
atu_slice,timed_endpoints,28988
atu_slice,wire_length_um,191037
atu_slice_eco,bench_cycles,9599
atu_slice_eco,bench_dirwrite_translations_per_kcycle,3752
atu_slice_eco,bench_hit_latency_max,11
atu_slice_eco,bench_idle_end_ns,5649
atu_slice_eco,bench_idle_start_ns,3871
atu_slice_eco,bench_miss_latency_max,11
atu_slice_eco,bench_onebank_table_writes_per_kcycle,250
atu_slice_eco,bench_onebank_translations_per_kcycle,3503
atu_slice_eco,bench_table_writes_per_kcycle,250
atu_slice_eco,bench_translations_per_kcycle,4000
atu_slice_eco,bench_workload_end_ns,8515
atu_slice_eco,bench_workload_start_ns,5784
atu_slice_eco,cell_area_um2,3647.3
atu_slice_eco,core_area_um2,15935.4
atu_slice_eco,die_area_um2,15935.4
atu_slice_eco,excepted_endpoints,0
atu_slice_eco,exceptions,1
atu_slice_eco,hold_slack_ns,0.008635
atu_slice_eco,period_ns,0.8889
atu_slice_eco,power_mw,51.5518
atu_slice_eco,setup_slack_ns,0.002507
atu_slice_eco,synth_cells,13719
atu_slice_eco,timed_endpoints,28988
atu_slice_eco,wire_length_um,199415
atu_top,bench_cycles,9599
atu_top,bench_dirwrite_translations_per_kcycle,3752
atu_top,bench_hit_latency_max,11
atu_top,bench_idle_end_ns,5649
atu_top,bench_idle_start_ns,3871
atu_top,bench_miss_latency_max,11
atu_top,bench_onebank_table_writes_per_kcycle,250
atu_top,bench_onebank_translations_per_kcycle,3503
atu_top,bench_table_writes_per_kcycle,250
atu_top,bench_translations_per_kcycle,4000
atu_top,bench_workload_end_ns,8515
atu_top,bench_workload_start_ns,5784
atu_top,cell_area_um2,11795.5
atu_top,core_area_um2,99928.6
atu_top,die_area_um2,99928.6
atu_top,excepted_endpoints,0
atu_top,exceptions,4
atu_top,hold_slack_ns,0.011595
atu_top,period_ns,0.8889
atu_top,power_mw,235.895
atu_top,setup_slack_ns,0.025015
atu_top,synth_cells,42481
atu_top,timed_endpoints,84094
atu_top,wire_length_um,1.46426e+06
atu_top_eco,bench_cycles,9599
atu_top_eco,bench_dirwrite_translations_per_kcycle,3752
atu_top_eco,bench_hit_latency_max,11
atu_top_eco,bench_idle_end_ns,5649
atu_top_eco,bench_idle_start_ns,3871
atu_top_eco,bench_miss_latency_max,11
atu_top_eco,bench_onebank_table_writes_per_kcycle,250
atu_top_eco,bench_onebank_translations_per_kcycle,3503
atu_top_eco,bench_table_writes_per_kcycle,250
atu_top_eco,bench_translations_per_kcycle,4000
atu_top_eco,bench_workload_end_ns,8515
atu_top_eco,bench_workload_start_ns,5784
atu_top_eco,cell_area_um2,12375.1
atu_top_eco,core_area_um2,99928.6
atu_top_eco,die_area_um2,99928.6
atu_top_eco,excepted_endpoints,0
atu_top_eco,exceptions,4
atu_top_eco,hold_slack_ns,0.009769
atu_top_eco,period_ns,0.8889
atu_top_eco,power_mw,237.427
atu_top_eco,setup_slack_ns,0.010242
atu_top_eco,synth_cells,43199
atu_top_eco,timed_endpoints,84094
atu_top_eco,wire_length_um,1.51005e+06
