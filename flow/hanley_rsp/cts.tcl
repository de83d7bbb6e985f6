# Clock trees of clk_l2 and clk_fab, then setup and hold repair on the propagated clocks
source flow/common.tcl
source flow/$level/region.tcl
open_stage 7_detail_place {slow fast}

# The queue register files' clock pins stay off the tree while it is built. The tree builder would
# give them a macro tree of their own, clocked well before the region's flops, and hold repair would
# pay for it. The partitions stay on: the tree takes their insertion delay from their views.
set ram_clock_pins {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $queue_cell} continue
  foreach pin $macro_clock_pins {
    set term [$inst findITerm $pin]
    if {[$term getNet] ne "NULL"} {
      lappend ram_clock_pins $term
      $term disconnect
    }
  }
}

# Every clock gate is the weak ICGx1, which gives over 60 ps of slew at the slow corner on more than
# two flops once wired, and the tree builder leaves small gated groups as they are. Such a gate gets a
# buffer at the middle of its flops before the tree is built, so that the tree balances it too. A gate
# with more sinks than a cluster gets a tree of its own and no buffer: a buffer there stays in the tree
# as one weak stage more (the region's gate gave its flops 64 ps and 79 ps of slew that way).
set gate_drivers 0
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend sinks $term
    }
  }
  if {[llength $sinks] <= $gate_sinks_unbuffered || [llength $sinks] > $clock_cluster_size} continue
  set x 0.0
  set y 0.0
  foreach term $sinks {
    lassign [[$term getInst] getLocation] sink_x sink_y
    set x [expr {$x + [microns $sink_x] / [llength $sinks]}]
    set y [expr {$y + [microns $sink_y] / [llength $sinks]}]
  }
  insert_buffer -buffer_cell $gate_output_buffer -net [$net getName] -location [list $x $y] \
    -buffer_name gated_clock_buffer -net_name gated_clock_net
  incr gate_drivers
}

# The four partitions' clock pins hang on one buffer at the centre of their row, so that the tree
# builder gives them a tree of their own and balances them against each other. Left among the top's
# sinks they came 28 ps apart, with a BUFx4 leaf on one that gave its copy 40 ps of slew.
set partition_pins {}
set pin_x 0.0
set pin_y 0.0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $partition_cell} continue
  lassign [[$inst findITerm clk_l2] getAvgXY] found x y
  set pin_x [expr {$pin_x + [microns $x] / $partition_count}]
  set pin_y [expr {$pin_y + [microns $y] / $partition_count}]
  lappend partition_pins [get_pins [$inst getName]/clk_l2]
}
insert_buffer -buffer_cell [lindex $partition_clock_root_cells 0] -load_pins $partition_pins \
  -location [list $pin_x [expr {$pin_y + $partition_clock_root_offset}]] \
  -buffer_name partition_clock_root -net_name partition_clock

# Cells that the tree builder may use and repair may not, where the level's settings name them
if {[info exists tree_cells]} {
  unset_dont_use $tree_cells
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_max_slew -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
report_cts -out_file $reports/cts.txt

# Tree buffers that drive a net wider than the level's settings allow are sized up, each cell of a
# pair to the next
proc net_span {net} {
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach term [$net getITerms] {
    set box [$term getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [microns [expr {$x1 - $x0 + $y1 - $y0}]]
}

if {[info exists tree_buffer_upsize]} {
  set resized 0
  foreach {small large} $tree_buffer_upsize {
    foreach inst [[block] getInsts] {
      if {[[$inst getMaster] getName] ne $small} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      if {[net_span $net] > $tree_buffer_span} {
        $inst swapMaster [[ord::get_db] findMaster $large]
        incr resized
      }
    }
  }
  puts "tree buffers sized up: $resized"
}

# The tree builder counts the partitions' root buffer as one more sink, which would leave the
# partitions a whole subtree late. The root joins the top's tree at the branch, and takes the cell,
# that bring the pins' mean arrival nearest the top's register mean less the partitions' own
# insertion delay.
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set first [[block] findInst [get_full_name [get_cells -of_objects [lindex $partition_pins 0]]]]
set partition_root [net_driver [[$first findITerm clk_l2] getNet]]
while {$partition_root ne "" && ![string match partition_clock_root* [$partition_root getName]]} {
  set partition_root [net_driver [[$partition_root findITerm A] getNet]]
}
if {$partition_root eq ""} {
  error "the partitions' clock pins are not behind partition_clock_root"
}
set root_input [$partition_root findITerm A]
set feeds [list [$root_input getNet]]
while {1} {
  set driver [net_driver [lindex $feeds end]]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
  lappend feeds [[$driver findITerm A] getNet]
}

# The partitions' own insertion delay, as measured on the partition's routed layout
set insertion_file $::env(PARTITION_INSERTION)
if {![file readable $insertion_file]} {
  error "the partitions' clock insertion delay is missing: $insertion_file"
}
set source [open $insertion_file]
set found [regexp -line {^clk_l2 slow mean ([0-9.]+) } [read $source] -> partition_clock_insertion]
close $source
if {!$found} {
  error "no clk_l2 insertion delay at the slow corner in $insertion_file"
}
puts [format "partition clock insertion %.1f ps, read from %s" $partition_clock_insertion $insertion_file]

set top_clock_pins {}
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend top_clock_pins [get_pins [$inst getName]/CLK]
  }
}
estimate_parasitics -placement
set top_mean [mean_arrival $top_clock_pins]
set pin_target [expr {$top_mean - $partition_clock_insertion}]

# Where the level's settings name a delay cell, the root may also take one stage of it at its input,
# for a target later than the root alone reaches
set stages {0}
if {[info exists partition_clock_delay_cell]} {
  set delay [odb::dbInst_create [block] [[ord::get_db] findMaster $partition_clock_delay_cell] partition_clock_delay]
  $delay setLocation {*}[$partition_root getLocation]
  $delay setPlacementStatus PLACED
  [$delay findITerm VDD] connect [[block] findNet VDD]
  [$delay findITerm VSS] connect [[block] findNet VSS]
  set delayed [odb::dbNet_create [block] partition_clock_delayed]
  [$delay findITerm Y] connect $delayed
  lappend stages 1
}

proc feed_root {index stage} {
  global root_input feeds delay delayed
  $root_input disconnect
  if {$stage} {
    [$delay findITerm A] disconnect
    [$delay findITerm A] connect [lindex $feeds $index]
    $root_input connect $delayed
  } else {
    $root_input connect [lindex $feeds $index]
  }
}

set best {}
for {set index 0} {$index < [llength $feeds]} {incr index} {
  foreach stage $stages {
    foreach cell $partition_clock_root_cells {
      $partition_root swapMaster [[ord::get_db] findMaster $cell]
      feed_root $index $stage
      estimate_parasitics -placement
      set gap [expr {abs([mean_arrival $partition_pins] - $pin_target)}]
      if {$best eq "" || $gap < [lindex $best 2]} {
        set best [list $index $cell $gap $stage]
      }
    }
  }
}
lassign $best index cell gap stage
$partition_root swapMaster [[ord::get_db] findMaster $cell]
feed_root $index $stage
if {[info exists delay] && !$stage} {
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $delayed
}

# The branch that the tree builder made for the root alone now drives nothing
set net [lindex $feeds 0]
set dropped 0
while {$index > 0} {
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr loads
    }
  }
  set driver [net_driver $net]
  if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
  set above [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr dropped
  set net $above
}
estimate_parasitics -placement

set pin_report [open $reports/cts_partition_pins.txt w]
puts $pin_report [format "top register mean %.1f ps, partition insertion %.1f ps, target %.1f ps" $top_mean \
  $partition_clock_insertion $pin_target]
puts $pin_report [format "root %s %s, fed %d levels above its own branch, pins' mean %.1f ps from the target" \
  [$partition_root getName] $cell $index $gap]
puts $pin_report "delay stages ahead of the root: $stage"
puts $pin_report "buffers of the unused branch removed: $dropped"
foreach pin $partition_pins {
  puts $pin_report [format "%s arrival %.1f ps, slew %.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}
close $pin_report

# The tree builder hangs some clock gates on upper branches, at the far end of long nets, where
# their clock pins see more slew than the sign-off allows. The gates of each such net get a buffer
# of their own beside them.
estimate_parasitics -placement
set slow_gates [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock] || [get_property $pin slew_max] <= $clock_gate_slew} continue
  dict lappend slow_gates [get_full_name [get_nets -of_objects $pin]] $pin
}
set gate_buffers 0
dict for {net pins} $slow_gates {
  set placed {}
  foreach pin $pins {
    lassign [[[block] findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] pin_x pin_y
    lappend placed [list [microns $pin_x] [microns $pin_y] $pin]
  }
  set placed [lsort -real -index 0 $placed]
  for {set first 0} {$first < [llength $placed]} {incr first $clock_gate_group} {
    set group [lrange $placed $first [expr {$first + $clock_gate_group - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
    insert_buffer -buffer_cell $clock_gate_buffer -load_pins [lmap entry $group {lindex $entry 2}] \
      -location [list $x $y] -buffer_name clock_gate_buffer_$gate_buffers -net_name clock_gate_net_$gate_buffers
    incr gate_buffers
  }
}

# Region tree: the nets from the region's clock gate down through buffers, with the driver of each
set region_gate [[block] findInst $region_gate_instance.u_icg]
if {$region_gate eq "NULL"} {
  error "no clock gate $region_gate_instance.u_icg"
}
set nets [list [[$region_gate findITerm GCLK] getNet]]
set drivers [dict create]
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach term [[lindex $nets $index] getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
        dict set drivers [$out getNet] $inst
      }
    }
  }
}
set leaves {}
dict for {net inst} $drivers {
  foreach term [$net getITerms] {
    if {[string match SDFH* [[[$term getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
if {[llength $leaves] == 0} {
  error "the region's clock gate drives no buffered branch"
}

proc nearest {insts x y} {
  set found ""
  set best 1e30
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set found $inst
    }
  }
  return $found
}

proc mean_region_arrival {} {
  set group [[block] findGroup $::region_domain]
  set sum 0.0
  set count 0
  foreach inst [$group getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Each register file takes a buffer of its own at its clock pins, fed from the branch of the
# nearest region leaf at the level that clocks it nearest the mean arrival at the region's flops
set master [[ord::get_db] findMaster $ram_clock_buffer]
set ram_feeds [dict create]
set index 0
foreach {rclk wclk} $ram_clock_pins {
  set ram [$rclk getInst]
  lassign [$rclk getAvgXY] found x y
  set buffer [odb::dbInst_create [block] $master "ram_clkbuf_$index"]
  set net [odb::dbNet_create [block] "ram_clk_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $rclk connect $net
  $wclk connect $net
  set side [expr {[$ram getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {$x + $side * [dbu [expr {$macro_halo + 1.0}]]}] $y
  $buffer setPlacementStatus PLACED

  set feed [[[nearest $leaves $x $y] findITerm A] getNet]
  set branches [list $feed]
  while {[dict exists $drivers $feed]} {
    set feed [[[dict get $drivers $feed] findITerm A] getNet]
    lappend branches $feed
  }
  dict set ram_feeds $buffer [list $rclk $branches]
  incr index
}

estimate_parasitics -placement
set target [mean_region_arrival]
set choice [dict create]
for {set level 0} {$level < $ram_clock_levels} {incr level} {
  dict for {buffer feed} $ram_feeds {
    lassign $feed rclk branches
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $branches [expr {min($level, [llength $branches] - 1)}]]
  }
  estimate_parasitics -placement
  dict for {buffer feed} $ram_feeds {
    lassign $feed rclk branches
    set pin [get_pins -of_objects [get_cells [[$rclk getInst] getName]] -filter "name == rclk"]
    set gap [expr {abs([get_property $pin arrival_max_rise] - $target)}]
    if {![dict exists $choice $buffer] || $gap < [lindex [dict get $choice $buffer] 1]} {
      dict set choice $buffer [list $level $gap]
    }
  }
}
set ram_report [open $reports/cts_register_files.txt w]
puts $ram_report [format "mean region flop arrival %.1f ps" $target]
dict for {buffer feed} $ram_feeds {
  lassign $feed rclk branches
  lassign [dict get $choice $buffer] level gap
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $branches [expr {min($level, [llength $branches] - 1)}]]
  puts $ram_report [format "%s fed %d levels above the leaves, %.1f ps from the mean" [[$rclk getInst] getName] [expr {$level + 1}] $gap]
}
close $ram_report

# The region's part of the tree joins the region, and always-on tree cells leave its rows
set claimed [claim_region_cells]
set evicted [evict_strangers]
connect_region_supply
detailed_placement
estimate_parasitics -placement

report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt

# Port budgets count from the mean arrival at the registers, which the constraints can read only now
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Repair leaves the clock gates as the tree and its balancing built them
if {[info exists tree_cells]} {
  set_dont_use $tree_cells
  foreach inst [[block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch true
    }
  }
}

# Repair: slew and load first, then setup at the slow corner, then hold with a margin for flat timing
repair_design -case_ports
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
# Hold waits for the global routes where the level's settings say so
if {![info exists hold_after_tree] || $hold_after_tree} {
  repair_hold $hold_margin
}
set claimed [expr {$claimed + [claim_region_cells]}]
set evicted [expr {$evicted + [evict_strangers]}]
connect_region_supply
detailed_placement
check_placement
set moved [connect_region_supply]
set renamed [name_region_cells]
write_region_counts $reports/region_supply_cts.txt
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/cts_hold.txt
report_clock_skew > $reports/cts_skew_repaired.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
stage_summary $reports/cts.summary.txt

# The partitions' clock pins against the top's flops: each pin's arrival plus the insertion delay of
# its view should land near the mean arrival at the top's own flops
set clock_report [open $reports/cts_partitions.txt w]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $partition_cell} continue
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk_l2"]
  puts $clock_report [format "%s clk_l2 pin arrival %.1f ps" [$inst getName] [get_property $pin arrival_max_rise]]
}
close $clock_report
set summary [open $reports/cts.summary.txt a]
puts $summary "clock_gate_buffers $gate_buffers"
puts $summary "gated_clock_buffers $gate_drivers"
puts $summary "region_cells_claimed $claimed"
puts $summary "always_on_cells_moved_out_of_region $evicted"
puts $summary "region_cells_renamed $renamed"
close $summary

save_stage 8_cts
