# Global route, then repair on the routed wires
set clock_tree_built 1
source flow/common.tcl
open_stage 8_cts {slow fast}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/congestion_first.rpt
estimate_parasitics -global_routing
stage_summary $reports/global_route_before_repair.summary.txt

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement

# Routes again over the repaired cells
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/global_route_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/global_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.txt
stage_summary $reports/global_route.summary.txt

save_stage 9_global_route
