name,figure,value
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
