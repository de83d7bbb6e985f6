# Shared by every layout stage

set level $::env(LEVEL)
set build $::env(LEVEL_BUILD)
set reports $build/reports
file mkdir $reports
source flow/$level/settings.tcl
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source flow/$level/grade_$::env(GRADE).tcl
}

set_thread_count $::env(THREADS)

# Views of the slow corner alone, or of each corner named (slow, fast); the database carries the LEFs
# after the first stage
proc read_libraries {{corners {}}} {
  if {$corners eq ""} {
    foreach lib $::env(LIBS_SS) {
      read_liberty $lib
    }
    return
  }
  set views [dict create slow LIBS_SS fast LIBS_FF]
  define_corners {*}$corners
  set ::corners_loaded $corners
  foreach corner $corners {
    foreach lib $::env([dict get $views $corner]) {
      read_liberty -corner $corner $lib
    }
  }
}

# Constraints and wire estimates. Behind the tree the clock is propagated, and clock wires are estimated
# on the tree's own layer where the level names one.
proc read_timing {} {
  set sdc $::env(FUNC_SDC)
  if {![string match "constraints/$::level*.func.sdc" $sdc]} {
    error "$sdc is not a constraint file of $::level"
  }
  read_sdc $sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(WIRE_RC_TCL)
  if {[info exists ::clock_wire_layer]} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }
  set_dont_use $::env(DONT_USE)
  # Cells that the level's threshold plan keeps out of repair
  if {[info exists ::vt_plan_dont_use]} {
    set_dont_use $::vt_plan_dont_use
  }
}

# Hold repair, with the delay cells that the level's settings free for it
proc repair_hold {margin} {
  if {[info exists ::hold_cells]} {
    unset_dont_use $::hold_cells
  }
  repair_timing -hold -hold_margin $margin
  if {[info exists ::hold_cells]} {
    set_dont_use $::hold_cells
  }
}


proc open_stage {name {corners {}}} {
  read_libraries $corners
  read_db $::build/$name.odb
  read_timing
}

# A step that needs the router's own commands is kept with the tools, and runs here if it is there
proc hook {name} {
  set file $::env(LAYOUT_HOOKS)/$name.tcl
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

# Checkpoint: the database for the next stage, a DEF for other tools
proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

# Figures of a placed or routed stage: slack at each corner loaded, clock pins (the worst corner), cells
# and utilization
proc stage_summary {path} {
  set summary [open $path w]
  set corners [expr {[info exists ::corners_loaded] ? $::corners_loaded : {{}}}]
  foreach corner $corners {
    set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set tag [expr {$corner eq "" ? "" : "${corner}_"}]
    puts $summary [format "${tag}setup_wns_ps %.1f" [worst_slack -max {*}$scene]]
    puts $summary [format "${tag}setup_tns_ps %.1f" [total_negative_slack -max {*}$scene]]
    puts $summary [format "${tag}hold_wns_ps %.1f" [worst_slack -min {*}$scene]]
    puts $summary [format "${tag}hold_tns_ps %.1f" [total_negative_slack -min {*}$scene]]
  }

  # Clock pins: rising-edge arrival at the flops, and the worst slew of flops, clock gates and register files
  if {[get_property [lindex [all_clocks] 0] is_propagated]} {
    set arrivals {}
    set slews [dict create flop 0.0 gate 0.0 ram 0.0]
    foreach pin [get_pins -hierarchical */CLK] {
      set kind [expr {[get_property $pin is_register_clock] ? "flop" : "gate"}]
      set arrival [get_property $pin arrival_max_rise]
      # Spare flops have their clock tied and no arrival
      if {$kind eq "flop" && [string is double -strict $arrival] && abs($arrival) < 1e20} {
        lappend arrivals $arrival
      }
      dict set slews $kind [expr {max([dict get $slews $kind], [get_property $pin slew_max])}]
    }
    foreach pin [concat [get_pins -hierarchical */rclk] [get_pins -hierarchical */wclk]] {
      dict set slews ram [expr {max([dict get $slews ram], [get_property $pin slew_max])}]
    }
    set arrivals [lsort -real $arrivals]
    puts $summary [format "clock_arrival_min_ps %.1f" [lindex $arrivals 0]]
    puts $summary [format "clock_arrival_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    puts $summary [format "clock_arrival_max_ps %.1f" [lindex $arrivals end]]
    dict for {kind slew} $slews {
      puts $summary [format "clock_slew_${kind}_max_ps %.1f" $slew]
    }
  }

  set core [[block] getCoreArea]
  set used 0.0
  set thresholds [dict create R 0 L 0 SL 0]
  set cells 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    incr cells
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr thresholds $vt
    }
  }
  set logic_cells [expr {[dict get $thresholds R] + [dict get $thresholds L] + [dict get $thresholds SL]}]
  puts $summary "cells $cells"
  puts $summary "cells_rvt_lvt_slvt [dict get $thresholds R] [dict get $thresholds L] [dict get $thresholds SL]"
  puts $summary [format "slvt_pct %.1f" [expr {100.0 * [dict get $thresholds SL] / $logic_cells}]]
  puts $summary [format "utilization_pct %.1f" [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]]
  close $summary
}
