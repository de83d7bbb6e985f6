# Repair, legal placement and the placed timing at the slow corner
source flow/common.tcl
open_stage 6_global_place

# Every port that switches gets a buffer of its own. Ports under case analysis are passed over by
# buffer_ports, so those that the level names get theirs by hand.
buffer_ports
foreach port $case_ports {
  insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_buffer -net_name ${port}_buffered
}

estimate_parasitics -placement
# scan_en is held by case analysis in the functional constraints and still needs its buffer tree
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -digits 1 > $reports/placed_setup_before_repair.txt
set wns_before [worst_slack -max]
set tns_before [total_negative_slack -max]

# Setup repair with ideal clocks; hold waits for the clock tree
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/placed_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt

# Spare cells for later metal-only fixes, where the level's settings ask for them
if {[info exists spare_cells] && $spare_cells} {
  source flow/eco/spares.tcl
}

# Summary
set core [[block] getCoreArea]
set used 0.0
set thresholds [dict create R 0 L 0 SL 0]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr thresholds $vt
  }
}
set logic_cells [expr {[dict get $thresholds R] + [dict get $thresholds L] + [dict get $thresholds SL]}]
set summary [open $reports/placed.txt w]
puts $summary [format "setup_wns_before_repair_ps %.1f" $wns_before]
puts $summary [format "setup_tns_before_repair_ps %.1f" $tns_before]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary "cells [llength [[block] getInsts]]"
puts $summary "cells_rvt_lvt_slvt [dict get $thresholds R] [dict get $thresholds L] [dict get $thresholds SL]"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * [dict get $thresholds SL] / $logic_cells}]]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]]
close $summary

save_stage 7_detail_place
