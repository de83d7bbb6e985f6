# Taps and power grid
source flow/common.tcl
open_stage 3_place_io

# Rows stop a halo short of the macros; tap cells end every row
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/$level/grid.tcl
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 4_grid
