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
# The level's settings may aim the pins off that mean, where the placement estimate is known to err
if {[info exists partition_target_offset]} {
  set pin_target [expr {$pin_target + $partition_target_offset}]
}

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
      # The root's load on an upper branch delays the top's flops below it as well, so the target
      # can follow the top's mean under each feed where the level's settings ask for it
      if {[info exists partition_target_live] && $partition_target_live} {
        set pin_target [expr {[mean_arrival $top_clock_pins] - $partition_clock_insertion}]
        if {[info exists partition_target_offset]} {
          set pin_target [expr {$pin_target + $partition_target_offset}]
        }
      }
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

if {[info exists partition_target_live] && $partition_target_live} {
  set top_mean [mean_arrival $top_clock_pins]
  set pin_target [expr {$top_mean - $partition_clock_insertion}]
  if {[info exists partition_target_offset]} {
    set pin_target [expr {$pin_target + $partition_target_offset}]
  }
  set gap [expr {abs([mean_arrival $partition_pins] - $pin_target)}]
}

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

# The tree builder keeps the buffers above a fence's leaves out of the fence, and it balances a gated
# branch against the rest only coarsely. Under the region's clock gate it set its inner buffers on the
# fence's top and bottom edges, ran the branch 100 um to the far edge and back through chains of
# single-load buffers, and hung the region's flops five stages below the gate: they came 64 ps after
# the top's register mean and 66 ps apart (t14). Where the level's settings ask for it, the branch is
# built again. The flops under the gate go in clusters by halving, each with a leaf buffer at its
# middle; middle buffers drive groups of leaves; a root at the middle of those is fed by a trunk buffer
# beside the gate. The clock gates under the region's gate take buffers of their own in small groups,
# each fed from the trunk, the root, the nearest middle or the nearest leaf, whichever brings the flops
# behind it nearest the mean of the leaves' flops. The gate then joins the tree at the level above it,
# and takes the delay stages between it and the trunk, that bring the region's flops nearest the top's
# register mean.
proc split_by_place {items cap diameter} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $cap && ([llength $items] == 1 || [microns [expr {$width + $height}]] <= $diameter)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $cap $diameter] \
    [split_by_place [lrange $sorted $half end] $cap $diameter]]
}

proc place_cell {name cell x y} {
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create [block] $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm VDD] connect [[block] findNet VDD]
  [$inst findITerm VSS] connect [[block] findNet VSS]
  set net [odb::dbNet_create [block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Drives each group's members from a new cell at the middle of the group; returns the new cells'
# inputs as {iterm x y inst}
proc drive_groups {groups prefix cell} {
  set inputs {}
  set index 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    set inst [place_cell ${prefix}_$index $cell $x $y]
    set net [[$inst findITerm Y] getNet]
    foreach item $group {
      set term [lindex $item 0]
      if {[$term getNet] ne "NULL"} {
        $term disconnect
      }
      $term connect $net
    }
    lappend inputs [list [$inst findITerm A] $x $y $inst]
    incr index
  }
  return $inputs
}

proc nearest_input {inputs x y} {
  set found ""
  set best 1e30
  foreach item $inputs {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {$distance < $best} {
      set best $distance
      set found [lindex $item 3]
    }
  }
  return $found
}

# Clock pins of the flops behind a net, through buffers and clock gates
proc flop_clock_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend pins [get_pins [$inst getName]/CLK]
    } elseif {[string match BUF* $master]} {
      lappend pins {*}[flop_clock_pins [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend pins {*}[flop_clock_pins [[$inst findITerm GCLK] getNet]]
    }
  }
  return $pins
}

proc region_flop_mean {} {
  set sum 0.0
  set count 0
  foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![under_prefix $inst $::region_instance]} continue
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Connects a pin to a net through the first count cells of a chain, leaving the others free
proc chain_to {net term cells count} {
  foreach cell $cells {
    set input [$cell findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
  }
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  foreach cell [lrange $cells 0 [expr {$count - 1}]] {
    [$cell findITerm A] connect $net
    set net [[$cell findITerm Y] getNet]
  }
  $term connect $net
}

proc destroy_cells {cells} {
  set nets {}
  foreach cell $cells {
    set net [[$cell findITerm Y] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc mean_of {pins} {
  return [expr {[llength $pins] ? [mean_arrival $pins] : 0.0}]
}

# A path of straight runs from one point to another that stays out of the region's box: an L either
# way, or round the box through a corridor along one of its sides, the shortest that keeps out
proc crosses_box {a b box margin} {
  lassign $a ax ay
  lassign $b bx by
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  if {$ay == $by} {
    return [expr {$ay > $y0 && $ay < $y1 && max($ax, $bx) > $x0 && min($ax, $bx) < $x1}]
  }
  return [expr {$ax > $x0 && $ax < $x1 && max($ay, $by) > $y0 && min($ay, $by) < $y1}]
}

proc path_around_region {x0 y0 x1 y1} {
  set box [region_box]
  set margin 0
  set side [dbu 2.0]
  set start [list $x0 $y0]
  set end [list $x1 $y1]
  set paths [list [list $start [list $x1 $y0] $end] [list $start [list $x0 $y1] $end]]
  foreach x [list [expr {[$box xMin] - $side}] [expr {[$box xMax] + $side}]] {
    lappend paths [list $start [list $x $y0] [list $x $y1] $end]
  }
  foreach y [list [expr {[$box yMin] - $side}] [expr {[$box yMax] + $side}]] {
    lappend paths [list $start [list $x0 $y] [list $x1 $y] $end]
  }
  set best {}
  foreach path $paths {
    set length 0.0
    set clear 1
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
      set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      if {$a ne $b && [crosses_box $a $b $box $margin]} {
        set clear 0
      }
    }
    if {$clear && ($best eq "" || $length < [lindex $best 0])} {
      set best [list $length $path]
    }
  }
  if {$best eq ""} {
    error "no path round the region from $x0 $y0 to $x1 $y1"
  }
  return [lindex $best 1]
}

# The point a given length along a path of straight runs
proc point_along {points walked} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set run [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    if {$walked <= $run} {
      set x [expr {[lindex $a 0] + ([lindex $b 0] > [lindex $a 0] ? 1 : -1) * min($walked, abs([lindex $b 0] - [lindex $a 0]))}]
      set y [expr {[lindex $a 1] + ([lindex $b 1] > [lindex $a 1] ? 1 : -1) * max(0, $walked - abs([lindex $b 0] - [lindex $a 0]))}]
      return [list $x $y]
    }
    set walked [expr {$walked - $run}]
  }
  return [lindex $points end]
}

if {[info exists region_tree_rebuild] && $region_tree_rebuild} {
  set region_gate [[block] findInst $region_gate_instance.u_icg]
  set gate_out [[$region_gate findITerm GCLK] getNet]
  set old_nets [list $gate_out]
  set old_buffers {}
  set flop_sinks {}
  set gate_sinks {}
  set gate_from [$region_gate getLocation]
  for {set index 0} {$index < [llength $old_nets]} {incr index} {
    foreach term [[lindex $old_nets $index] getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend old_buffers $inst
        lappend old_nets [[$inst findITerm Y] getNet]
        continue
      }
      lassign [$term getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
      if {[string match SDFH* $master]} {
        lappend flop_sinks [list $term $x $y]
      } else {
        lappend gate_sinks [list $term $x $y]
      }
    }
  }
  foreach item [concat $flop_sinks $gate_sinks] {
    [lindex $item 0] disconnect
  }
  foreach inst $old_buffers {
    odb::dbInst_destroy $inst
  }
  foreach net [lrange $old_nets 1 end] {
    odb::dbNet_destroy $net
  }

  # The gate stands outside the fence on the edge nearest the middle of its flops, one row out
  set sink_x [expr {[tcl::mathop::+ {*}[lmap item $flop_sinks {lindex $item 1}]] / [llength $flop_sinks]}]
  set sink_y [expr {[tcl::mathop::+ {*}[lmap item $flop_sinks {lindex $item 2}]] / [llength $flop_sinks]}]
  set box [region_box]
  set row [[$region_gate getMaster] getHeight]
  set edges [list \
    [list [expr {$sink_y - [$box yMin]}] $sink_x [expr {[$box yMin] - 2 * $row}]] \
    [list [expr {[$box yMax] - $sink_y}] $sink_x [expr {[$box yMax] + $row}]] \
    [list [expr {$sink_x - [$box xMin]}] [expr {[$box xMin] - 2 * [dbu 1.0]}] $sink_y] \
    [list [expr {[$box xMax] - $sink_x}] [expr {[$box xMax] + [dbu 1.0]}] $sink_y]]
  lassign [lindex [lsort -real -index 0 $edges] 0] distance gate_x gate_y
  set gate_x [expr {round($gate_x)}]
  set gate_y [expr {round($gate_y)}]
  $region_gate setLocation $gate_x $gate_y
  $region_gate setPlacementStatus PLACED

  # Flops: leaves and middles under a trunk beside the gate
  set leaf_inputs [drive_groups [split_by_place $flop_sinks $clock_cluster_size $region_leaf_diameter] \
    region_clock_leaf $region_leaf_buffer]
  set middle_inputs [drive_groups [split_by_place $leaf_inputs $region_middle_fanout $region_middle_diameter] \
    region_clock_middle $region_middle_buffer]
  set trunk [lindex [drive_groups [list $middle_inputs] region_clock_trunk $region_trunk_buffer] 0 3]
  $trunk setLocation $gate_x $gate_y

  # Clock gates: groups, each with a buffer, under a trunk of their own beside the gate
  set feed_inputs [drive_groups [split_by_place $gate_sinks $region_gate_group $region_leaf_diameter] \
    region_clock_gate_feed $region_gate_group_buffer]
  set gate_trunk [lindex [drive_groups [list $feed_inputs] region_clock_gate_trunk $region_trunk_buffer] 0 3]
  $gate_trunk setLocation $gate_x $gate_y

  # Both trunks hang on the gate's output
  [$gate_trunk findITerm A] connect $gate_out

  # The flops' trunk takes the delay stages that bring the leaves' flops nearest those behind the
  # clock gates
  set leaf_pins {}
  foreach item $leaf_inputs {
    lappend leaf_pins {*}[flop_clock_pins [[[lindex $item 3] findITerm Y] getNet]]
  }
  set gated_pins [flop_clock_pins [[$gate_trunk findITerm Y] getNet]]
  set leaf_stages {}
  for {set stage 0} {$stage < $region_delay_stages_max} {incr stage} {
    lappend leaf_stages [place_cell region_clock_leaf_delay_$stage $region_delay_buffer $gate_x $gate_y]
  }
  set best {}
  for {set count 0} {$count <= [llength $leaf_stages]} {incr count} {
    chain_to $gate_out [$trunk findITerm A] $leaf_stages $count
    estimate_parasitics -placement
    set balance [expr {[mean_of $leaf_pins] - [mean_of $gated_pins]}]
    puts [format "region flops' trunk with %d delay stages: leaves' flops %+.1f ps from the gated flops" $count $balance]
    if {$best eq "" || abs($balance) < abs([lindex $best 1])} {
      set best [list $count $balance]
    }
  }
  lassign $best leaf_delay leaf_balance
  chain_to $gate_out [$trunk findITerm A] $leaf_stages $leaf_delay
  destroy_cells [lrange $leaf_stages $leaf_delay end]

  # The gate's feed: its own branch, or a net up the tree from the driver of which a chain of
  # repeaters runs to the gate, and delay stages ahead of the gate, as bring the region's flops nearest
  # the top's register mean within the slew bounds
  set gate_clock [$region_gate findITerm CLK]
  set gate_feeds [list [$gate_clock getNet]]
  while {[llength $gate_feeds] <= $region_gate_levels_max} {
    set driver [net_driver [lindex $gate_feeds end]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    lappend gate_feeds [[$driver findITerm A] getNet]
  }
  set gate_stages {}
  for {set stage 0} {$stage < $region_delay_stages_max} {incr stage} {
    lappend gate_stages [place_cell region_gate_delay_$stage $region_delay_buffer $gate_x $gate_y]
  }
  set repeaters {}
  proc region_feed {up stages} {
    global gate_clock gate_feeds gate_stages repeaters gate_x gate_y region_feed_buffer region_feed_spacing
    chain_to [lindex $gate_feeds 0] $gate_clock $gate_stages 0
    destroy_cells $repeaters
    set repeaters {}
    set net [lindex $gate_feeds $up]
    if {$up > 0} {
      lassign [[net_driver $net] getLocation] x0 y0
      set points [path_around_region $x0 $y0 $gate_x $gate_y]
      set length 0.0
      foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      }
      set count [expr {max(1, int(ceil($length / [dbu $region_feed_spacing])))}]
      for {set index 0} {$index < $count} {incr index} {
        lassign [point_along $points [expr {$length * $index / $count}]] x y
        set repeater [place_cell region_gate_feed_$index $region_feed_buffer $x $y]
        [$repeater findITerm A] connect $net
        set net [[$repeater findITerm Y] getNet]
        lappend repeaters $repeater
      }
    }
    chain_to $net $gate_clock $gate_stages $stages
  }
  set best {}
  for {set up 0} {$up < [llength $gate_feeds]} {incr up} {
    for {set stages 0} {$stages <= $region_delay_stages_max} {incr stages} {
      region_feed $up $stages
      estimate_parasitics -placement
      set trial [expr {[region_flop_mean] - [mean_arrival $top_clock_pins] - $region_target_offset}]
      set gate_slew [get_property [get_pins $region_gate_instance.u_icg/CLK] slew_max]
      set feed_slew $gate_slew
      foreach repeater $repeaters {
        set feed_slew [expr {max($feed_slew, [get_property [get_pins [$repeater getName]/A] slew_max])}]
      }
      puts [format "region gate feed: %d levels up, %d repeaters, %d delay stages: region %+.1f ps from the top's mean and the offset, slew %.1f ps at the feed, %.1f ps at the gate" \
        $up [llength $repeaters] $stages $trial $feed_slew $gate_slew]
      if {$feed_slew > $region_feed_slew || $gate_slew > $clock_gate_slew} continue
      if {$best eq "" || abs($trial) < abs([lindex $best 2])} {
        set best [list $up $stages $trial]
      }
    }
  }
  lassign $best up stages gap
  region_feed $up $stages
  destroy_cells [lrange $gate_stages $stages end]
  # Buffers that fed the gate alone now drive nothing
  set net [lindex $gate_feeds 0]
  set gate_dropped 0
  for {set level 0} {$level < $up} {incr level} {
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
    incr gate_dropped
    set net $above
  }
  estimate_parasitics -placement
  set region_report [open $reports/cts_region_tree.txt w]
  puts $region_report [format "region branch rebuilt: %d flops in %d leaves under %d middle buffers and %d delay stages (leaves' flops %+.1f ps from the gated ones); %d clock gates in %d groups; %d buffers of the builder removed" \
    [llength $flop_sinks] [llength $leaf_inputs] [llength $middle_inputs] $leaf_delay $leaf_balance \
    [llength $gate_sinks] [llength $feed_inputs] [llength $old_buffers]]
  puts $region_report [format "region gate moved from %.1f %.1f to %.1f %.1f, fed %d levels above its branch through %d repeaters (%d buffers removed), %d delay stages ahead of it" \
    [microns [lindex $gate_from 0]] [microns [lindex $gate_from 1]] [microns $gate_x] [microns $gate_y] \
    $up [llength $repeaters] $gate_dropped $stages]
  puts $region_report [format "top register mean %.1f ps, region flop mean %+.1f ps from it and the target offset of %+.1f ps (placement estimate)" \
    [mean_arrival $top_clock_pins] $gap $region_target_offset]
  close $region_report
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
