# Worst path of each hop through the band on the routed top, with wire delays at the input pins.
# Starts go out through the *_stage and part_* flops, done numbers come back through done_stage and
# done_num.
set clock_tree_built 1
source flow/common.tcl
open_stage final
read_spef $build/final.spef

set hops {
  launch {-to {u_band.start_*_stage* u_band.preclean_*_stage* u_band.rst_stage*}}
  across {-from u_band.*_stage* -to u_band.part_*}
  into_partitions {-from u_band.part_*}
  out_of_partitions {-to u_band.done_stage*}
  done_across {-from u_band.done_stage* -to u_band.done_num*}
  to_collector {-from u_band.done_num*}
}
set out [open $reports/band_paths.txt w]
foreach {hop selection} $hops {
  set from {}
  set to {}
  foreach {option pattern} $selection {
    set [string range $option 1 end] [get_cells $pattern]
  }
  set arguments {}
  if {[llength $from]} {
    lappend arguments -from $from
  }
  if {[llength $to]} {
    lappend arguments -to $to
  }
  if {![llength $arguments]} {
    error "band hop $hop matches no cell"
  }
  set path [lindex [find_timing_paths {*}$arguments -path_delay max] 0]
  if {$path eq ""} {
    error "band hop $hop has no timed path"
  }
  puts $out [format "%s slack %.1f ps" $hop [expr {[get_property $path slack]}]]
  report_checks {*}$arguments -path_delay max -fields {input_pins slew capacitance} -digits 1 > $reports/band_paths_$hop.txt
}
close $out
