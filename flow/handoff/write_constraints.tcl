# Constraints of one mode at one corner in plain SDC, with every port delay resolved on the final layout
set clock_tree_built 1
source flow/common.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set target_sdc $::env(HANDOFF_SDC)

# One corner in the session, as the sign-off reads the constraints, so that each reference pin is the
# register nearest that corner's mean arrival
define_corners $corner
foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
  read_liberty -corner $corner $lib
}
read_db $build/final.odb

# The reference pins are found from clock latencies, so the parasitics come before the constraints.
# The output loads of the constraints change the port nets, so the parasitics are read again after them.
read_spef $build/final.spef
read_sdc $::env(HANDOFF_SOURCE_SDC)
set_propagated_clock [all_clocks]
read_spef $build/final.spef

set raw_sdc $target_sdc.raw
write_sdc -digits 4 $raw_sdc
set stream [open $raw_sdc]
set written [split [read $stream] "\n"]
close $stream
file delete $raw_sdc

# The writer's own banner names the session's tools and libraries, so it is left out. The driving cell
# may name this corner's library, which a session of another corner doesn't have, so the cell is left
# to each session's own library.
set target [open $target_sdc w]
foreach line $written {
  if {[regexp {^# (generated-by|libraries):} $line]} continue
  if {[string match set_driving_cell* $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $target $line
}
close $target
