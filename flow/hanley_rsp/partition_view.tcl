# Typical-corner timing view of the routed partition, which the top's sign-off needs beside the
# partition's slow and fast views. It is written as the partition's own views are: one corner in the
# session, from the constraints without the driving cell of the clock port.
set partition_build $::env(PARTITION_BUILD)
set_thread_count $::env(THREADS)
foreach lib $::env(LIBS_TT) {
  read_liberty $lib
}
read_db $partition_build/final.odb

set ::clock_tree_built 1
set partition_sdc constraints/rsp_partition.func.sdc
if {[info exists ::env(PARTITION_SDC)]} {
  set partition_sdc $::env(PARTITION_SDC)
}
set source [open $partition_sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell}]
close $source
file mkdir [file dirname $::env(VIEW_LIB)]
set view_sdc [file rootname $::env(VIEW_LIB)].sdc
set target [open $view_sdc w]
puts $target [join $lines "\n"]
close $target
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $partition_build/final.spef

write_timing_model -library_name rsp_partition_typical -cell_name rsp_partition $::env(VIEW_LIB)
