name,figure,value
hanley_rsp,bench_drain_lines_per_kcycle,1973
hanley_rsp,bench_fence_grant_cycles_max,3
hanley_rsp,bench_flush_entries,20
hanley_rsp,bench_peak_end_ns,11076
hanley_rsp,bench_peak_start_ns,8400
hanley_rsp,cell_area_um2,3237.34
hanley_rsp,core_area_um2,240373
hanley_rsp,die_area_um2,242626
hanley_rsp,drain_per_entry_pct,98.65
hanley_rsp,excepted_endpoints,522
hanley_rsp,exceptions,24
hanley_rsp,hold_slack_ns,0.00828
hanley_rsp,max_delays_ns,0.892
hanley_rsp,period_ns,0.892
hanley_rsp,power_mw,370.284
hanley_rsp,setup_slack_ns,0.020595
hanley_rsp,synth_cells,12727
hanley_rsp,timed_endpoints,28330
hanley_rsp,wire_length_um,147878
hanley_rsp_1250,bench_drain_lines_per_kcycle,1973
hanley_rsp_1250,bench_fence_grant_cycles_max,3
hanley_rsp_1250,bench_flush_entries,20
hanley_rsp_1250,bench_peak_end_ns,9934
hanley_rsp_1250,bench_peak_start_ns,7534
hanley_rsp_1250,cell_area_um2,3371.55
hanley_rsp_1250,core_area_um2,240373
hanley_rsp_1250,die_area_um2,242626
hanley_rsp_1250,drain_per_entry_pct,98.65
hanley_rsp_1250,excepted_endpoints,522
hanley_rsp_1250,exceptions,24
hanley_rsp_1250,hold_slack_ns,0.017012
hanley_rsp_1250,max_delays_ns,0.8
hanley_rsp_1250,period_ns,0.8
hanley_rsp_1250,power_mw,409.629
hanley_rsp_1250,setup_slack_ns,0.015629
hanley_rsp_1250,synth_cells,12783
hanley_rsp_1250,timed_endpoints,28330
hanley_rsp_1250,wire_length_um,151200
rsp_partition,bench_drain_lines_per_kcycle,1973
rsp_partition,bench_fence_grant_cycles_max,3
rsp_partition,bench_flush_entries,20
rsp_partition,bench_peak_end_ns,11076
rsp_partition,bench_peak_start_ns,8400
rsp_partition,cell_area_um2,12481.7
rsp_partition,core_area_um2,23331.7
rsp_partition,die_area_um2,23997.5
rsp_partition,excepted_endpoints,0
rsp_partition,exceptions,2
rsp_partition,hold_slack_ns,0.008614
rsp_partition,period_ns,0.892
rsp_partition,power_mw,82.6256
rsp_partition,setup_slack_ns,0.016422
rsp_partition,synth_cells,71390
rsp_partition,timed_endpoints,67446
rsp_partition,wire_length_um,489665
rsp_partition_1250,bench_drain_lines_per_kcycle,1973
rsp_partition_1250,bench_fence_grant_cycles_max,3
rsp_partition_1250,bench_flush_entries,20
rsp_partition_1250,bench_peak_end_ns,9934
rsp_partition_1250,bench_peak_start_ns,7534
rsp_partition_1250,cell_area_um2,12482.4
rsp_partition_1250,core_area_um2,23331.7
rsp_partition_1250,die_area_um2,23997.5
rsp_partition_1250,excepted_endpoints,0
rsp_partition_1250,exceptions,2
rsp_partition_1250,hold_slack_ns,0.009391
rsp_partition_1250,period_ns,0.8
rsp_partition_1250,power_mw,91.21
rsp_partition_1250,setup_slack_ns,0.026713
rsp_partition_1250,synth_cells,71762
rsp_partition_1250,timed_endpoints,67446
rsp_partition_1250,wire_length_um,506932
