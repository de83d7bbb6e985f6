# Clock tree, then setup and hold repair on the propagated clock
source flow/common.tcl
open_stage 7_detail_place {slow fast}

# Register file clock pins stay off the tree while it is built. The tree builder would give them a macro
# tree of their own, clocked well before the flops that talk to them, and hold repair would pay for it.
set ram_clock_pins {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $macro_clock_pins {
    set term [$inst findITerm $pin]
    if {[$term getNet] ne "NULL"} {
      lappend ram_clock_pins $term
      $term disconnect
    }
  }
}

# Cells that the tree builder may use and repair may not, where the level's settings name them
if {[info exists tree_cells]} {
  unset_dont_use $tree_cells
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_max_slew -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
report_cts -out_file $reports/cts.txt
if {[info exists tree_cells]} {
  set_dont_use $tree_cells
  foreach inst [[block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch true
    }
  }
}

# Nets of the free-running tree, from the clock port through buffers alone, with the driver of each
proc free_tree {port_name} {
  set nets [list [[[block] findBTerm $port_name] getNet]]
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
  return $drivers
}

# Each register file takes a buffer of its own, placed at its clock pins and fed from the branch of the
# leaf buffer nearest to them. The level of the branch is chosen so that the register file is clocked
# nearest the mean arrival at the flops.
set drivers [free_tree clk_l2]
set leaves {}
dict for {net inst} $drivers {
  foreach term [$net getITerms] {
    if {[string match SDFH* [[[$term getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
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

proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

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

  # Branches from the leaf up to the root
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
set target [mean_register_arrival]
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
puts $ram_report [format "mean register arrival %.1f ps" $target]
dict for {buffer feed} $ram_feeds {
  lassign $feed rclk branches
  lassign [dict get $choice $buffer] level gap
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $branches [expr {min($level, [llength $branches] - 1)}]]
  puts $ram_report [format "%s fed %d levels above the leaves, %.1f ps from the mean" [[$rclk getInst] getName] [expr {$level + 1}] $gap]
}
close $ram_report

detailed_placement
estimate_parasitics -placement

# Tree as built, at both corners
report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt

# Port budgets count from the mean arrival at the registers, which the constraints can read only now
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Repair: slew and load first, then setup at the slow corner, then hold with a margin for the top's flat timing
repair_design -case_ports
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/cts_hold.txt
report_clock_skew > $reports/cts_skew_repaired.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
stage_summary $reports/cts.summary.txt

save_stage 8_cts
