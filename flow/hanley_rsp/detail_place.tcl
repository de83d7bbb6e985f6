# Repair, legal placement with the region's new cells on its supply, and the placed timing at the slow corner
source flow/common.tcl
source flow/$level/region.tcl
open_stage 6_global_place

set claimed_global [claim_region_cells]

# Every port that switches gets a buffer of its own beside its pin, those wired straight to a
# partition's pin too, since the partition's own port buffer sits behind its pin. The clocks get
# theirs from the tree.
set port_buffers 0
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in {clk_l2 clk_fab} || $name in $case_ports} continue
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
  } else {
    insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $name] -buffer_name port_buffer -net_name port_net
  }
  incr port_buffers
}

# scan_en is held by case analysis in the functional constraints, so it gets its port buffer by hand
# and still needs its buffer tree. Top wires cross up to half the die, so they are buffered by length too.
foreach port $case_ports {
  insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Repair takes out buffers it finds on short nets, port buffers among them, so they are kept fixed
set_dont_touch [get_cells {port_buffer* scan_en_buffer*}]
estimate_parasitics -placement
repair_design -case_ports -max_wire_length $max_wire_length
set claimed_repair [claim_region_cells]
set evicted [evict_strangers]
detailed_placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -digits 1 > $reports/placed_setup_before_repair.txt
set wns_before [worst_slack -max]
set tns_before [total_negative_slack -max]

# Setup repair with ideal clocks; hold waits for the clock tree
repair_timing -setup
set claimed_repair [expr {$claimed_repair + [claim_region_cells]}]
set evicted [expr {$evicted + [evict_strangers]}]
set moved [connect_region_supply]
detailed_placement
check_placement
set moved [expr {$moved + [connect_region_supply]}]
set renamed [name_region_cells]

# Spare cells for later metal-only fixes, where the level's settings ask for them
if {[info exists spare_cells] && $spare_cells} {
  source flow/eco/spares.tcl
}
write_region_counts $reports/region_supply_placed.txt

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/placed_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt

# Utilization of the top's rows, and of the region's rows alone
proc row_area {rows} {
  set area 0.0
  foreach row $rows {
    set bbox [$row getBBox]
    set area [expr {$area + [microns [$bbox dx]] * [microns [$bbox dy]]}]
  }
  return $area
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

set region_rows {}
foreach row [[block] getRows] {
  if {[string match *_$region_domain* [$row getName]]} {
    lappend region_rows $row
  }
}
set all_cells [cell_area [[block] getInsts]]
set region_cells [cell_area [[[block] findGroup $region_domain] getInsts]]
set cells 0
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr cells
  }
}

set summary [open $reports/placed.txt w]
puts $summary [format "setup_wns_before_repair_ps %.1f" $wns_before]
puts $summary [format "setup_tns_before_repair_ps %.1f" $tns_before]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary "cells $cells"
puts $summary [format "row_utilization_pct %.1f" [expr {100.0 * $all_cells / [row_area [[block] getRows]]}]]
puts $summary [format "region_row_utilization_pct %.1f" [expr {100.0 * $region_cells / [row_area $region_rows]}]]
puts $summary "region_cells_claimed [expr {$claimed_global + $claimed_repair}]"
puts $summary "region_supply_pins_moved $moved"
puts $summary "always_on_cells_moved_out_of_region $evicted"
puts $summary "region_cells_renamed $renamed"
puts $summary "port_buffers $port_buffers"
close $summary

save_stage 7_detail_place
