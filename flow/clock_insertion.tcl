# Clock insertion delay of the routed level at the slow corner, for the clock root of the level above
set clock_tree_built 1
source flow/common.tcl
read_libraries
read_db $build/final.odb
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# Mean arrival at the registers' clock pins, midway between early and late, as the skew target takes it
set out [open $::env(INSERTION_OUT).new w]
foreach clock [all_clocks] {
  set sum 0.0
  set count 0
  set low 1e30
  set high -1e30
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
      error "no arrival of [get_name $clock] at [get_full_name $pin]"
    }
    set sum [expr {$sum + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    incr count
  }
  if {$count == 0} {
    error "no register on [get_name $clock]"
  }
  puts $out [format "%s slow mean %.1f min %.1f max %.1f registers %d" [get_name $clock] [expr {$sum / $count}] \
    $low $high $count]
}
close $out
file rename -force $::env(INSERTION_OUT).new $::env(INSERTION_OUT)
