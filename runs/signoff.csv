name,figure,value
hanley_rsp,bench_drain_lines_per_kcycle,1973
hanley_rsp,bench_fence_grant_cycles_max,3
hanley_rsp,bench_flush_entries,20
hanley_rsp,cell_area_um2,3237.05
hanley_rsp,core_area_um2,240373
hanley_rsp,die_area_um2,242626
hanley_rsp,drain_per_entry_pct,98.65
hanley_rsp,excepted_endpoints,522
hanley_rsp,exceptions,24
hanley_rsp,hold_slack_ns,0.009839
hanley_rsp,max_delays_ns,0.892
hanley_rsp,period_ns,0.892
hanley_rsp,power_mw,351.825
hanley_rsp,setup_slack_ns,0.037712
hanley_rsp,synth_cells,12770
hanley_rsp,timed_endpoints,28231
hanley_rsp,wire_length_um,147291
hanley_rsp_1250,bench_drain_lines_per_kcycle,1973
hanley_rsp_1250,bench_fence_grant_cycles_max,3
hanley_rsp_1250,bench_flush_entries,20
hanley_rsp_1250,cell_area_um2,3232.17
hanley_rsp_1250,core_area_um2,240373
hanley_rsp_1250,die_area_um2,242626
hanley_rsp_1250,drain_per_entry_pct,98.65
hanley_rsp_1250,excepted_endpoints,526
hanley_rsp_1250,exceptions,24
hanley_rsp_1250,hold_slack_ns,0.008071
hanley_rsp_1250,max_delays_ns,0.8
hanley_rsp_1250,period_ns,0.8
hanley_rsp_1250,power_mw,391.77
hanley_rsp_1250,setup_slack_ns,0.007104
hanley_rsp_1250,synth_cells,12498
hanley_rsp_1250,timed_endpoints,28233
hanley_rsp_1250,wire_length_um,147789
rsp_partition,bench_drain_lines_per_kcycle,1973
rsp_partition,bench_fence_grant_cycles_max,3
rsp_partition,bench_flush_entries,20
rsp_partition,cell_area_um2,12399.3
rsp_partition,core_area_um2,23331.7
rsp_partition,die_area_um2,23997.5
rsp_partition,excepted_endpoints,0
rsp_partition,exceptions,2
rsp_partition,hold_slack_ns,0.008614
rsp_partition,period_ns,0.892
rsp_partition,power_mw,78.3823
rsp_partition,setup_slack_ns,0.016412
rsp_partition,synth_cells,71390
rsp_partition,timed_endpoints,67446
rsp_partition,wire_length_um,488910
rsp_partition_1250,bench_drain_lines_per_kcycle,1973
rsp_partition_1250,bench_fence_grant_cycles_max,3
rsp_partition_1250,bench_flush_entries,20
rsp_partition_1250,cell_area_um2,12482.4
rsp_partition_1250,core_area_um2,23331.7
rsp_partition_1250,die_area_um2,23997.5
rsp_partition_1250,excepted_endpoints,0
rsp_partition_1250,exceptions,2
rsp_partition_1250,hold_slack_ns,0.009391
rsp_partition_1250,period_ns,0.8
rsp_partition_1250,power_mw,86.9884
rsp_partition_1250,setup_slack_ns,0.026713
rsp_partition_1250,synth_cells,71762
rsp_partition_1250,timed_endpoints,67446
rsp_partition_1250,wire_length_um,506932
