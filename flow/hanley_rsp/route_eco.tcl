# Route ECO of the top, where the level's settings ask for it: hold buffers that the repair on global
# routes put on paths that miss setup on the extracted wires come out again, as far as the extracted
# wires leave them hold slack at the fast corner, and the nets they joined are routed again.
#
# Hold is repaired on the global routes, whose estimate put the clocks of the sync port's capture flops
# later at the fast corner than the routes did: in t17 each of its inputs took five hold buffers, kept
# 55 ps of hold slack at FF once routed, and missed setup at SS by 17 ps.
set clock_tree_built 1
source flow/common.tcl
source flow/$level/region.tcl
open_stage 10_detail_route {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner $build/10_detail_route.spef
}

set report [open $reports/route_eco.txt w]
proc note {text} {
  global report
  puts $report $text
  puts $text
}

proc worst_setup {} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  set worst Inf
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc worst_hold {} {
  set paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
  set worst Inf
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc loads_of {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A hold buffer of the repair, by its name and cell
proc hold_buffer {inst} {
  return [expr {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}]
}

# Delay of a buffer from A to Y, the later of rise and fall: at the fast corner from the early arrivals,
# at the slow corner from the late ones
proc buffer_delay {name kind} {
  set delay 0.0
  foreach edge {rise fall} {
    set in [get_property [get_pins $name/A] arrival_${kind}_$edge]
    set out [get_property [get_pins $name/Y] arrival_${kind}_$edge]
    if {$in ne "" && $out ne ""} {
      set delay [expr {max($delay, $out - $in)}]
    }
  }
  return $delay
}

set setup_before [worst_setup]
set hold_before [worst_hold]
note [format "before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Chains of hold buffers, each buffer driving the next alone, on the paths that miss the setup target
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
  -slack_max $route_eco_setup_target -sort_by_slack]
set chains [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set run {}
  set runs {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [hold_buffer $inst] && [loads_of [[$inst findITerm Y] getNet]] == 1} {
      lappend run $inst
    } else {
      if {[llength $run]} {
        lappend runs $run
      }
      set run {}
    }
  }
  if {[llength $run]} {
    lappend runs $run
  }
  foreach run $runs {
    set key [[lindex $run 0] getName]
    if {![dict exists $chains $key] || $slack < [lindex [dict get $chains $key] 0]} {
      dict set chains $key [list $slack $run]
    }
  }
}

# Each chain gives up buffers, the slowest first, until its path meets the target or the chain's hold
# slack at the fast corner, less the margin, is spent. Delays and slacks are read once, before any
# change.
set plans [dict create]
dict for {key entry} $chains {
  lassign $entry slack run
  set last [[lindex $run end] getName]
  set budget [expr {[get_property [get_pins $last/Y] slack_min] - $route_eco_hold_margin}]
  set candidates {}
  foreach inst $run {
    set name [$inst getName]
    lappend candidates [list $name [buffer_delay $name min] [buffer_delay $name max]]
  }
  dict set plans $key [dict create slack $slack need [expr {$route_eco_setup_target - $slack}] \
    budget $budget candidates [lsort -real -decreasing -index 2 $candidates] spent 0.0 gained 0.0 \
    count [llength $run]]
}
set chosen {}
dict for {key plan} $plans {
  set spent 0.0
  set gained 0.0
  foreach candidate [dict get $plan candidates] {
    lassign $candidate name fast slow
    if {$gained >= [dict get $plan need]} break
    if {$spent + $fast > [dict get $plan budget]} continue
    lappend chosen $name
    set spent [expr {$spent + $fast}]
    set gained [expr {$gained + $slow}]
  }
  note [format "chain at %s: setup %.1f ps, %d hold buffers, hold slack %.1f ps at FF; out %.1f ps at FF, %.1f ps at SS" \
    $key [dict get $plan slack] [dict get $plan count] [expr {[dict get $plan budget] + $route_eco_hold_margin}] \
    $spent $gained]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# A buffer comes out by moving its loads onto its input net, which keeps its name, its driver and any
# port on it. The loads may be held cells, such as port buffers: they are released for the move alone.
set removed {}
set touched {}
foreach name $chosen {
  set inst [[block] findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]] > 0} {
    note "kept $name: it drives a port"
    continue
  }
  foreach term [$output getITerms] {
    if {![$term isInputSignal]} continue
    set load [$term getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch false
    $term disconnect
    $term connect $input
    $load setDoNotTouch $held
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  lappend touched [$input getName]
  lappend removed $name
}

set rerouted 0
foreach name [lsort -unique $touched] {
  set net [[block] findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $reports/route_eco_congestion.rpt
detailed_route -output_drc $reports/route_eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit
hook detail_route

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/10_1_route_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/10_1_route_eco.spef
}
note [format "hold buffers removed: %d, nets routed again: %d" [llength $removed] $rerouted]
note [format "after the hold buffers: setup %.1f ps, hold %.1f ps" [worst_setup] [worst_hold]]

# Then setup repair on the extracted wires by sizing alone, with the hold margin kept: resized cells
# are legalized with every other cell held, and the nets of each cell that changed are routed again
if {[info exists route_eco_sizing] && $route_eco_sizing && [worst_setup] < $route_eco_setup_target} {
  set before [dict create]
  foreach inst [[block] getInsts] {
    dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $route_eco_setup_target -sequence size -skip_cell_moves -skip_last_gasp
  foreach inst [dict keys $before] {
    $inst setPlacementStatus LOCKED
  }
  foreach inst [dict keys $before] {
    lassign [dict get $before $inst] master location status
    if {[[$inst getMaster] getName] ne $master} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  set changed 0
  set sized_nets {}
  dict for {inst entry} $before {
    lassign $entry master location status
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
      incr changed
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend sized_nets $net
        }
      }
    }
    $inst setPlacementStatus $status
  }
  check_placement
  global_connect
  connect_region_supply
  foreach net [lsort -unique $sized_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/route_eco_sizing_congestion.rpt
  detailed_route -output_drc $reports/route_eco_sizing_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit
  hook detail_route
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build/10_1_route_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/10_1_route_eco.spef
  }
  note [format "cells resized or moved: %d, nets routed again: %d" $changed [llength [lsort -unique $sized_nets]]]
  note [format "after sizing: setup %.1f ps, hold %.1f ps" [worst_setup] [worst_hold]]
}

# Then hold where the extracted wires leave less than the target at the fast corner: buffers go in on
# the extracted wires with the setup target kept, are legalized with every other cell held, and the
# nets they join are routed again
if {[info exists route_eco_hold_target] && [worst_hold] < $route_eco_hold_target} {
  set before [dict create]
  foreach inst [[block] getInsts] {
    dict set before $inst [$inst getPlacementStatus]
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $route_eco_hold_target -setup_margin $route_eco_setup_target
  set claimed [claim_region_cells]
  set evicted [evict_strangers]
  connect_region_supply
  foreach inst [dict keys $before] {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  set added 0
  set hold_nets {}
  foreach inst [[block] getInsts] {
    if {[dict exists $before $inst]} continue
    incr added
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend hold_nets $net
      }
    }
  }
  dict for {inst status} $before {
    $inst setPlacementStatus $status
  }
  check_placement
  global_connect
  connect_region_supply
  set renamed [name_region_cells]
  foreach net [lsort -unique $hold_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/route_eco_hold_congestion.rpt
  detailed_route -output_drc $reports/route_eco_hold_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit
  hook detail_route
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build/10_1_route_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/10_1_route_eco.spef
  }
  note [format "hold buffers added: %d (%d joined the region, %d moved out of it, %d renamed into it), nets routed again: %d" \
    $added $claimed $evicted $renamed [llength [lsort -unique $hold_nets]]]
  note [format "after hold repair: setup %.1f ps, hold %.1f ps" [worst_setup] [worst_hold]]
}
close $report
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/route_eco_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/route_eco_hold.txt
stage_summary $reports/route_eco.summary.txt

save_stage 10_1_route_eco
