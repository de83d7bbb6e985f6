# Top scan chains by location. Chains 0 to 15 already run through the four partitions in order and
# get a lockup latch in each channel. Chains 16 and 17 hold the always-on flops, chain 18 the
# region's flops alone, leaving the region through a clamp of its own.

set db [ord::get_db]
set lockup_master [$db findMaster $lockup_cell]
set clamp_master [$db findMaster AND2x2_ASAP7_75t_R]
set clock_net [[[block] findBTerm clk_l2] getNet]
set chain_report [open $reports/scan_chains.txt w]

proc centre {inst} {
  set bbox [$inst getBBox]
  return [list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
}

# Clock port behind a flop, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Flops in the order of a walk that always steps to the nearest flop not yet taken, from a point
proc nearest_walk {flops start} {
  set left {}
  foreach flop $flops {
    lappend left [concat [centre $flop] [list $flop]]
  }
  lassign $start x y
  set order {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x y flop
    lappend order $flop
    set left [lreplace $left $best $best]
  }
  return $order
}

# Flops in an order that ends near a point: the walk from the point, reversed, so that the long
# wire of a chain lies on its scan input and not behind its last flop
proc walk_to {flops end} {
  return [lreverse [nearest_walk $flops $end]]
}

# A chain must not end on a synchronizer's first stage, whose output settles late
proc keep_synchronizer_inside {order} {
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match $::synchronizer_first_stage [[lindex $order $last] getName]]} {
    set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
    incr last -1
  }
  return $order
}

proc port_location {name} {
  set box [[lindex [[[block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan input of the next element from the previous one's output net
proc chain_through {previous flops} {
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
  }
  return $previous
}

proc lockup_latch {name data clock location} {
  set latch [odb::dbInst_create [block] $::lockup_master $name]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return $latch
}

# Chains 0 to 15: a latch on each net from one partition's scan_out to the next one's scan_in,
# in the channel between them, at the height of the pin
set partition_latches 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $partition_cell} continue
  foreach term [$inst getITerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [[$term getMTerm] getName] -> chain]} continue
    set net [$term getNet]
    set source ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set source [$other getInst]
      }
    }
    if {$source eq "" || [[$source getMaster] getName] ne $partition_cell} continue
    set pin_box [$term getBBox]
    set x [expr {([[$source getBBox] xMax] + [[$inst getBBox] xMin]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $term disconnect
    set latch [lockup_latch "scan_lockup_[$inst getName]_$chain" $net $clock_net [list $x $y]]
    set latched [odb::dbNet_create [block] "[$latch getName].Q"]
    [$latch findITerm Q] connect $latched
    $term connect $latched
    incr partition_latches
  }
}
puts $chain_report "partition_lockup_latches $partition_latches"

# The top's own scan flops by domain and clock
set region_group [[block] findGroup $region_domain]
set region_flops {}
set fabric_flops {}
set l2_flops {}
foreach flop [scan_flops] {
  if {[$flop getGroup] eq $region_group} {
    lappend region_flops $flop
  } elseif {[clock_port $flop] eq "clk_fab"} {
    lappend fabric_flops $flop
  } elseif {[clock_port $flop] eq "clk_l2"} {
    lappend l2_flops $flop
  } else {
    error "scan flop [$flop getName] has no clock port behind it"
  }
}

# Chains 16 and 17 share the always-on flops evenly. The L2 flops are split by x, west ones first
# into chain 16. Chain 17 starts with the fabric flops, then a lockup latch on clk_fab hands over
# to the rest of the L2 flops.
set always_on [expr {[llength $fabric_flops] + [llength $l2_flops]}]
set by_x {}
foreach flop $l2_flops {
  lappend by_x [list [lindex [centre $flop] 0] $flop]
}
set by_x [lmap entry [lsort -integer -index 0 $by_x] {lindex $entry 1}]
set first_count [expr {$always_on / 2}]
lassign $always_on_chains first_chain second_chain

set order [keep_synchronizer_inside [walk_to [lrange $by_x 0 [expr {$first_count - 1}]] [port_location "scan_out\[$first_chain\]"]]]
set last [chain_through [port_net "scan_in\[$first_chain\]"] $order]
free_output_port "scan_out\[$first_chain\]"
[[block] findBTerm "scan_out\[$first_chain\]"] connect $last
puts $chain_report "chain $first_chain flops [llength $order]"

set fabric_order [nearest_walk $fabric_flops [port_location "scan_in\[$second_chain\]"]]
set last [chain_through [port_net "scan_in\[$second_chain\]"] $fabric_order]
set fabric_clock [[[block] findBTerm clk_fab] getNet]
set handover [lockup_latch "scan_lockup_chain$second_chain" $last $fabric_clock [centre [lindex $fabric_order end]]]
set last [output_net $handover Q]
set rest [lrange $by_x $first_count end]
set order [keep_synchronizer_inside [walk_to $rest [port_location "scan_out\[$second_chain\]"]]]
set last [chain_through $last $order]
free_output_port "scan_out\[$second_chain\]"
[[block] findBTerm "scan_out\[$second_chain\]"] connect $last
puts $chain_report "chain $second_chain flops [expr {[llength $fabric_order] + [llength $order]}] fabric [llength $fabric_order] lockup_latches 1"

# Chain 18: the region's flops, ending at the region's side nearest its scan_out pin. Its output
# leaves the region through an AND clamp on the same enable as the region's other clamps; the clamp
# starts on the last flop and legal placement moves it out of the region into always-on rows.
set pass_net [[[lindex [[[block] findGroup clamps] getInsts] 0] findITerm B] getNet]
set order [keep_synchronizer_inside [walk_to $region_flops [port_location "scan_out\[$region_chain\]"]]]
set last [chain_through [port_net "scan_in\[$region_chain\]"] $order]
set clamp [odb::dbInst_create [block] $clamp_master "u_clamp_scan"]
[$clamp findITerm A] connect $last
[$clamp findITerm B] connect $pass_net
$clamp setLocation {*}[centre [lindex $order end]]
$clamp setPlacementStatus PLACED
free_output_port "scan_out\[$region_chain\]"
set clamped [odb::dbNet_create [block] "u_clamp_scan.Y"]
[$clamp findITerm Y] connect $clamped
[[block] findBTerm "scan_out\[$region_chain\]"] connect $clamped
puts $chain_report "chain $region_chain flops [llength $order] clamp u_clamp_scan"
close $chain_report

# Every scan flop is on a chain
foreach flop [scan_flops] {
  if {[[$flop findITerm SI] getNet] eq "NULL"} {
    error "scan flop [$flop getName] is on no chain"
  }
}
