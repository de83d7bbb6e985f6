# Holds the placed design and the flow's settings to the floorplan and scan targets; any miss fails

set level $::env(LEVEL)
source flow/$level/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# A case from tests/cases may damage the design first, to see the check fail
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set misses 0
proc miss {text} {
  puts "MISS $text"
  incr ::misses
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Utilization: cells, taps and macros over the core, against the target and the room kept for the tree and repairs
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
set lowest [expr {$target_utilization - $layout_growth - 0.03}]
puts [format "utilization %.1f%% (placed; %.0f%% to %.0f%% allowed)" [expr {100 * $utilization}] [expr {100 * $lowest}] [expr {100 * $target_utilization}]]
if {$utilization > $target_utilization || $utilization < $lowest} {
  miss [format "utilization %.1f%% lies outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $lowest}] [expr {100 * $target_utilization}]]
}

# Keep-outs: no cell within the halo of a macro, and every macro inside the core
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [ord::microns_to_dbu $macro_halo]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro [$macro getName] lies outside the core"
  }
}
set intruders [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo + 1 && [$box xMin] < [$keep xMax] + $halo - 1 &&
        [$box yMax] > [$keep yMin] - $halo + 1 && [$box yMin] < [$keep yMax] + $halo - 1} {
      dict incr intruders [$macro getName]
    }
  }
}
dict for {name count} $intruders {
  miss "$count cells lie within $macro_halo um of macro $name"
}

# Routing layers: signal pins up to the level's top layer, supply pins on their own layer
set top_routing [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach port [$block getBTerms] {
  set net [$port getNet]
  set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        if {[$layer getName] ne $pin_supply_layer} {
          miss "supply pin [$port getName] lies on [$layer getName], not $pin_supply_layer"
        }
      } elseif {[$layer getRoutingLevel] > $top_routing} {
        miss "pin [$port getName] lies on [$layer getName], above $max_routing_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_routing} {
        miss "supply wire of [$net getName] on [$layer getName], above $max_routing_layer"
        break
      }
    }
  }
}

# Scan chains: traced from each scan_in port through the scan inputs, past any repair buffers
proc port_location {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    return {}
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_loads {net depth} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $inst
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc scan_port_reached {net depth} {
  set ports [lmap port [$net getBTerms] {$port getName}]
  if {$depth > 0} {
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend ports {*}[scan_port_reached [$out getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $ports
}

# Hold repair on a routed database puts up to five buffers ahead of a scan input, so the trace looks
# eight deep
set buffer_depth 8
set chained [dict create]
set chains 0
set band_heights {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set reached {}
  while {$net ne "NULL"} {
    set next [scan_loads $net $buffer_depth]
    set reached [lsearch -all -inline -glob [scan_port_reached $net $buffer_depth] scan_out*]
    if {[llength $reached] || [llength $next] != 1} break
    set flop [lindex $next 0]
    if {[dict exists $chained [$flop getName]]} {
      miss "chain $chain runs through [$flop getName] twice or shares it"
      break
    }
    dict set chained [$flop getName] $chain
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$reached ne [list "scan_out\[$chain\]"]} {
    miss "chain $chain leaves at '$reached', not at scan_out\[$chain\] ([llength $flops] flops traced)"
    continue
  }
  incr chains

  # West to east: every step stays within a tenth of the core width of going east
  set slack [expr {[$core dx] / 10}]
  set previous [lindex [port_location "scan_in\[$chain\]"] 0]
  set backward 0
  set total_y 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$x < $previous - $slack} {
      incr backward
    }
    set previous $x
    incr total_y $y
  }
  if {$backward} {
    miss "chain $chain steps west $backward times"
  }
  lappend band_heights [expr {[llength $flops] ? $total_y / [llength $flops] : 0}]
  puts "chain $chain: [llength $flops] flops"
}
if {$chains != $scan_chains} {
  miss "$chains chains traced, the level has $scan_chains"
}
if {$band_heights ne [lsort -integer $band_heights]} {
  miss "the chains' bands are not in order from the south"
}

# Spare flops (spare_<cluster>_<n>, under the region's instance too) are plain flops with their clock
# tied low, kept off the chains and out of these counts; a spare on a chain is a miss
set spare_pattern {^(.*\.)?spare_[0-9]+_[0-9]+$}
set scan_flops 0
set unchained 0
set plain 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDFH* $master_name] && ![string match DFFHQN* $master_name]} continue
  set name [$inst getName]
  if {[regexp $spare_pattern $name]} {
    incr spare_flops
    if {[dict exists $chained $name]} {
      miss "spare flop $name is on chain [dict get $chained $name]"
    }
  } elseif {[string match SDFH* $master_name]} {
    incr scan_flops
    if {![dict exists $chained $name]} {
      incr unchained
    }
  } else {
    incr plain
  }
}
if {$unchained} {
  miss "$unchained scan flops are on no chain"
}
if {$plain} {
  miss "$plain flops have no scan input"
}
puts "scan flops $scan_flops, chained [dict size $chained]"
puts "spare flops $spare_flops, outside the chains and not counted above"

# The level's own floorplan: macro places and orientations, pin sides and order
source flow/$level/check.tcl

if {$misses} {
  puts "FLOORPLAN CHECK FAILED: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
