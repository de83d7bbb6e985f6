# Detailed route on the global routes, with timing read from extracted wires
set clock_tree_built 1
source flow/common.tcl
open_stage 9_global_route {slow fast}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit
hook detail_route

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/10_detail_route.spef
read_spef $build/10_detail_route.spef
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/route_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt
stage_summary $reports/route.summary.txt

save_stage 10_detail_route
