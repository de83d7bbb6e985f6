# Abstract of the routed level for the floorplan of the level above: outline, pins and blocked layers
source flow/common.tcl
open_stage final

write_abstract_lef -bloat_occupied_layers $build/$level.lef
