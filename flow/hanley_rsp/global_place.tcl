# Global placement with the region, band and clamp fences, then the scan chains by location
source flow/common.tcl
source flow/$level/region.tcl
open_stage 5_scan

# Swapped scan flops are new instances: back into their fences and onto their supply
set rejoined [rejoin_groups]
set moved [connect_region_supply]

global_placement -timing_driven -density $placement_density

source flow/scan_stitch.tcl
source flow/$level/chains.tcl
remove_unloaded_ties
connect_region_supply

set summary [open $reports/global_place.txt w]
puts $summary "rejoined_groups $rejoined"
puts $summary "region_supply_pins_moved $moved"
close $summary

save_stage 6_global_place
