name,figure,value
ete_engine,bench_accumulate_alongside_per_kcycle,1000
ete_engine,bench_accumulate_burst_per_kcycle,250
ete_engine,bench_accumulate_crossing_cycles,27
ete_engine,bench_accumulate_mixed_per_kcycle,250
ete_engine,bench_accumulate_one_row_per_kcycle,250
ete_engine,bench_accumulate_repeated_rows_per_kcycle,1000
ete_engine,bench_accumulate_two_rows_per_kcycle,250
ete_engine,bench_cycles,24204
ete_engine,bench_fill_crossing_cycles,10
ete_engine,bench_hot_hit_latency_max,10
ete_engine,bench_hot_hits_per_kcycle,1000
ete_engine,bench_lanes,8
ete_engine,bench_slice_lookups_per_kcycle,500
ete_engine,bench_workload_end_ns,1917
ete_engine,bench_workload_start_ns,693
ete_engine,cell_area_um2,25735.3
ete_engine,core_area_um2,252733
ete_engine,die_area_um2,254971
ete_engine,excepted_endpoints,648
ete_engine,exceptions,17
ete_engine,hold_slack_ns,0.00836
ete_engine,max_delays_ns,0.68
ete_engine,period_ns,0.68
ete_engine,power_mw,937.17
ete_engine,setup_slack_ns,0.000873
ete_engine,synth_cells,82142
ete_engine,timed_endpoints,171869
ete_engine,wire_length_um,2.70793e+06
ete_engine-revb,bench_accumulate_alongside_per_kcycle,1000
ete_engine-revb,bench_accumulate_burst_per_kcycle,250
ete_engine-revb,bench_accumulate_crossing_cycles,27
ete_engine-revb,bench_accumulate_mixed_per_kcycle,250
ete_engine-revb,bench_accumulate_one_row_per_kcycle,250
ete_engine-revb,bench_accumulate_repeated_rows_per_kcycle,1000
ete_engine-revb,bench_accumulate_two_rows_per_kcycle,250
ete_engine-revb,bench_cycles,24204
ete_engine-revb,bench_fill_crossing_cycles,10
ete_engine-revb,bench_hot_hit_latency_max,10
ete_engine-revb,bench_hot_hits_per_kcycle,1000
ete_engine-revb,bench_lanes,8
ete_engine-revb,bench_slice_lookups_per_kcycle,500
ete_engine-revb,bench_workload_end_ns,1917
ete_engine-revb,bench_workload_start_ns,693
ete_engine-revb,cell_area_um2,25735.3
ete_engine-revb,core_area_um2,252733
ete_engine-revb,die_area_um2,254971
ete_engine-revb,excepted_endpoints,648
ete_engine-revb,exceptions,17
ete_engine-revb,hold_slack_ns,0.00836
ete_engine-revb,max_delays_ns,0.68
ete_engine-revb,period_ns,0.68
ete_engine-revb,power_mw,937.17
ete_engine-revb,setup_slack_ns,0.000768
ete_engine-revb,synth_cells,82142
ete_engine-revb,timed_endpoints,171869
ete_engine-revb,wire_length_um,2.70793e+06
ete_slice,bench_accumulate_alongside_per_kcycle,1000
ete_slice,bench_accumulate_burst_per_kcycle,250
ete_slice,bench_accumulate_crossing_cycles,27
ete_slice,bench_accumulate_mixed_per_kcycle,250
ete_slice,bench_accumulate_one_row_per_kcycle,250
ete_slice,bench_accumulate_repeated_rows_per_kcycle,1000
ete_slice,bench_accumulate_two_rows_per_kcycle,250
ete_slice,bench_cycles,24204
ete_slice,bench_fill_crossing_cycles,10
ete_slice,bench_hot_hit_latency_max,10
ete_slice,bench_hot_hits_per_kcycle,1000
ete_slice,bench_lanes,8
ete_slice,bench_slice_lookups_per_kcycle,500
ete_slice,bench_workload_end_ns,1917
ete_slice,bench_workload_start_ns,693
ete_slice,cell_area_um2,12266.6
ete_slice,core_area_um2,40811.6
ete_slice,die_area_um2,41727
ete_slice,excepted_endpoints,0
ete_slice,exceptions,4
ete_slice,hold_slack_ns,0.009471
ete_slice,period_ns,0.68
ete_slice,power_mw,192.179
ete_slice,setup_slack_ns,0.007703
ete_slice,synth_cells,62571
ete_slice,timed_endpoints,69054
ete_slice,wire_length_um,855564
ete_slice-revb,bench_accumulate_alongside_per_kcycle,1000
ete_slice-revb,bench_accumulate_burst_per_kcycle,250
ete_slice-revb,bench_accumulate_crossing_cycles,27
ete_slice-revb,bench_accumulate_mixed_per_kcycle,250
ete_slice-revb,bench_accumulate_one_row_per_kcycle,250
ete_slice-revb,bench_accumulate_repeated_rows_per_kcycle,1000
ete_slice-revb,bench_accumulate_two_rows_per_kcycle,250
ete_slice-revb,bench_cycles,24204
ete_slice-revb,bench_fill_crossing_cycles,10
ete_slice-revb,bench_hot_hit_latency_max,10
ete_slice-revb,bench_hot_hits_per_kcycle,1000
ete_slice-revb,bench_lanes,8
ete_slice-revb,bench_slice_lookups_per_kcycle,500
ete_slice-revb,bench_workload_end_ns,1917
ete_slice-revb,bench_workload_start_ns,693
ete_slice-revb,cell_area_um2,12284.5
ete_slice-revb,core_area_um2,40811.6
ete_slice-revb,die_area_um2,41727
ete_slice-revb,eco_cells_changed,140
ete_slice-revb,excepted_endpoints,0
ete_slice-revb,exceptions,4
ete_slice-revb,hold_slack_ns,0.00949
ete_slice-revb,period_ns,0.68
ete_slice-revb,power_mw,192.246
ete_slice-revb,setup_slack_ns,0.006353
ete_slice-revb,synth_cells,62720
ete_slice-revb,timed_endpoints,69150
ete_slice-revb,wire_length_um,858409
