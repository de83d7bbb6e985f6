# Timing view of the routed level at one corner, for the level above. Each corner is written in a session
# of its own: with two loaded, both views would take the slow clock-to-output.
set clock_tree_built 1
source flow/common.tcl
set corner $::env(VIEW_CORNER)
read_libraries [list $corner]
read_db $build/final.odb

# The model would count the driving cell of the clock port into every arc, so the view is written from
# the constraints without it
set source [open $::env(FUNC_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell}]
close $source
file mkdir $build/views
set view_sdc $build/views/$level.$corner.sdc
set target [open $view_sdc w]
puts $target [join $lines "\n"]
close $target
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $::env(VIEW_LIB)
