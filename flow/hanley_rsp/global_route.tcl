# Global route, then repair on the routed wires, with the region's new cells kept on its supply
set clock_tree_built 1
source flow/common.tcl
source flow/$level/region.tcl
open_stage 8_cts {slow fast}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/congestion_first.rpt
estimate_parasitics -global_routing
stage_summary $reports/global_route_before_repair.summary.txt

# Extracted wires gave one slew 3% over the limit that the routing estimate had met, so the repair
# keeps a margin
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin

# With the region off, its clamps hold every answer to the collector at 0, and the gates behind them
# take the timing arcs of that state, some of them slower than the functional mode's. Setup is
# repaired in that state too, as the peer_off constraints set it.
set region_off_pins [get_pins -hierarchical {u_clamp_*g_bit*u_and/B u_peer_clock_gate*u_icg/ENA}]
set_case_analysis 0 $region_off_pins
repair_timing -setup -setup_margin $region_off_setup_margin
unset_case_analysis $region_off_pins

# Where the level's settings ask for it, the functional state is repaired once more, since the
# region-off round may buffer nets that the functional paths share
if {[info exists repair_func_after_region_off] && $repair_func_after_region_off} {
  repair_timing -setup -setup_margin $setup_margin
}

repair_hold $hold_margin
set claimed [claim_region_cells]
set evicted [evict_strangers]
connect_region_supply
detailed_placement
check_placement
connect_region_supply
set renamed [name_region_cells]
write_region_counts $reports/region_supply_global_route.txt

# Routes again over the repaired cells
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/global_route_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/global_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.txt
stage_summary $reports/global_route.summary.txt
set summary [open $reports/global_route.summary.txt a]
puts $summary "region_cells_claimed $claimed"
puts $summary "always_on_cells_moved_out_of_region $evicted"
puts $summary "region_cells_renamed $renamed"
close $summary

save_stage 9_global_route
