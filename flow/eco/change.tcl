# ECO round on a level's routed 1.0 database: the netlist change, the spare cells, and routing of the
# touched nets alone
set clock_tree_built 1
source flow/common.tcl
set top_level [expr {$level eq "hanley_rsp"}]
if {$top_level} {
  source flow/$level/region.tcl
}
open_stage start {slow fast}

remove_fillers

# Start cells and their placement status, to lock them while the new cells are legalized
set start_status {}
foreach inst [[block] getInsts] {
  dict set start_status $inst [$inst getPlacementStatus]
}
set start_count [dict size $start_status]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# Netlist change of the level, then the spare cells. Each script appends the nets whose pins it
# changed to eco_touched_nets; its new cells are legalized before the next script runs, with every
# cell that stood before it locked, so only the new cells move.
set eco_touched_nets {}
foreach script $::env(ECO_CHANGES) {
  set standing {}
  foreach inst [[block] getInsts] {
    dict set standing $inst [$inst getPlacementStatus]
  }
  source $script
  dict for {inst status} $standing {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {inst status} $standing {
    $inst setPlacementStatus $status
  }
}
set eco_new_cells {}
foreach inst [[block] getInsts] {
  if {![dict exists $start_status $inst]} {
    lappend eco_new_cells $inst
  }
}
check_placement
global_connect
if {$top_level} {
  connect_region_supply
}

# Touched nets lose their wires and are routed again with the new ones
set eco_touched_nets [lsort -unique $eco_touched_nets]
foreach net $eco_touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit
hook detail_route

# Fill again, on the right supply
filler_placement $filler_cells
global_connect
if {$top_level} {
  connect_region_supply
  write_region_counts $reports/region_supply_eco.txt
}
check_placement

set summary [open $reports/eco_change.txt w]
puts $summary "start_cells $start_count"
puts $summary "cells_added [llength $eco_new_cells]"
puts $summary "nets_touched [llength $eco_touched_nets]"
foreach inst $eco_new_cells {
  set box [$inst getBBox]
  puts $summary "added [$inst getName] [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]]"
}
close $summary

save_stage eco_route
