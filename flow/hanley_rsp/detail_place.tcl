# Repair, legal placement with the region's new cells on its supply, and the placed timing at the slow corner
source flow/common.tcl
source flow/$level/region.tcl
open_stage 6_global_place

# Buffers that repair puts on the region's own nets join no group and would be legalized outside
# the region. A new cell whose every net reaches only region members is taken into the region.
proc claim_region_cells {} {
  set group [[block] findGroup $::region_domain]
  set claimed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [[block] getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
      set nets 0
      set foreign 0
      foreach term [$inst getITerms] {
        if {[$term getSigType] ni {SIGNAL CLOCK}} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        incr nets
        if {[llength [$net getBTerms]] > 0} {
          set foreign 1
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst && [[$other getInst] getGroup] ne $group} {
            set foreign 1
          }
        }
      }
      if {$nets > 0 && !$foreign} {
        $group addInst $inst
        incr claimed
        set changed 1
      }
    }
  }
  return $claimed
}

set claimed_global [claim_region_cells]
estimate_parasitics -placement
# scan_en is held by case analysis in the functional constraints and still needs its buffer tree.
# Top wires cross up to half the die, so they are buffered by length too.
repair_design -case_ports -max_wire_length $max_wire_length
set claimed_repair [claim_region_cells]
set moved [connect_region_supply]

detailed_placement
check_placement
set moved [expr {$moved + [connect_region_supply]}]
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
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary "cells $cells"
puts $summary [format "row_utilization_pct %.1f" [expr {100.0 * $all_cells / [row_area [[block] getRows]]}]]
puts $summary [format "region_row_utilization_pct %.1f" [expr {100.0 * $region_cells / [row_area $region_rows]}]]
puts $summary "region_cells_claimed [expr {$claimed_global + $claimed_repair}]"
puts $summary "region_supply_pins_moved $moved"
close $summary

save_stage 7_detail_place
