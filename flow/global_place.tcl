# Global placement, then scan chains stitched by where the flops landed
source flow/common.tcl
open_stage 5_scan

global_placement -timing_driven -density $placement_density

source flow/scan_stitch.tcl
source flow/$level/chains.tcl
remove_unloaded_ties

save_stage 6_global_place
