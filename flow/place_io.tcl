# Macro and pin placement
source flow/common.tcl
open_stage 2_floorplan

source flow/$level/macros.tcl
source flow/$level/pins.tcl

save_stage 3_place_io
