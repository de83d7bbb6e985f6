# Spare cells in clusters over the core, for later metal-only fixes

# Reach is Manhattan, from a cell's centre to the box of the nearest cluster on the same supply.
# Clusters are planned 4 um inside it, which legal placement takes up when it spreads a cluster.
set spare_reach 40.0
set spare_plan_reach 36.0
set spare_tile 9.0
set spare_tile_room 10.0
set spare_share 0.01
set spare_cluster_min 4
set spare_pattern {^(.*\.)?spare_[0-9]+_[0-9]+$}

# One unit of a cluster, repeated, and a small cluster takes the unit's first cells. The unit's TIELO
# holds every input of the unit, the flop's clock among them, and the TIEHI stays free as a spare tie.
set spare_unit {TIELOx1 INVx1 NAND2x1 NOR2x1 AOI21x1 OAI21x1 DFFHQNx1 AO22x1 OA22x2 INVx2 NAND2x1 NOR2x1 TIEHIx1}
set spare_vt R

set db [ord::get_db]
set region_group "NULL"
set region_area ""
if {[info exists region_domain]} {
  source flow/$level/region.tcl
  set region_group [[block] findGroup $region_domain]
  set region_area [region_box]
}

proc standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [string match CORE* [$master getType]] \
    && [$master getType] ni {CORE_WELLTAP CORE_SPACER}}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc supply_at {x y} {
  set box $::region_area
  if {$box ne "" && $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
    return region
  }
  return always_on
}

proc tile_of {x y} {
  return [list [expr {($x - [$::core xMin]) / $::tile}] [expr {($y - [$::core yMin]) / $::tile}]]
}

# Start cells, on the supply of their own domain
set start_insts [[block] getInsts]
foreach inst $start_insts {
  if {[regexp $spare_pattern [$inst getName]]} {
    error "the start database already holds spare cells ([$inst getName])"
  }
}
set core [[block] getCoreArea]
set tile [dbu $spare_tile]
set cells {}
set cell_tiles [dict create]
foreach inst $start_insts {
  if {![standard_cell $inst] || ![$inst isPlaced]} continue
  lassign [centre [$inst getBBox]] x y
  set supply [expr {$region_group ne "NULL" && [$inst getGroup] eq $region_group ? "region" : "always_on"}]
  dict lappend cell_tiles [list $supply {*}[tile_of $x $y]] [llength $cells]
  lappend cells [list $x $y $supply $inst]
}

# Free row area in every tile, and the row pieces that a cluster can be planned on
set free [dict create]
set pieces [dict create]
foreach row [[block] getRows] {
  set box [$row getBBox]
  set supply [supply_at {*}[centre $box]]
  lassign [tile_of [$box xMin] [$box yMin]] first_column first_row
  lassign [tile_of [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}]] last_column last_row
  for {set i $first_column} {$i <= $last_column} {incr i} {
    for {set j $first_row} {$j <= $last_row} {incr j} {
      set x0 [expr {max([$box xMin], [$core xMin] + $i * $tile)}]
      set x1 [expr {min([$box xMax], [$core xMin] + ($i + 1) * $tile)}]
      set y0 [expr {max([$box yMin], [$core yMin] + $j * $tile)}]
      set y1 [expr {min([$box yMax], [$core yMin] + ($j + 1) * $tile)}]
      set key [list $supply $i $j]
      set area [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
      dict set free $key [expr {[dict exists $free $key] ? [dict get $free $key] + $area : $area}]
      dict lappend pieces $key [list $x0 $y0 $x1 $y1]
    }
  }
}
foreach inst $start_insts {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  set key [list [supply_at {*}[centre $box]] {*}[tile_of {*}[centre $box]]]
  if {[dict exists $free $key]} {
    dict set free $key [expr {[dict get $free $key] - [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# Candidates: in every tile with room, the point of its rows nearest the tile's centre
set candidates {}
dict for {key room} $free {
  if {$room < $spare_tile_room} continue
  lassign $key supply i j
  set middle_x [expr {[$core xMin] + $i * $tile + $tile / 2}]
  set middle_y [expr {[$core yMin] + $j * $tile + $tile / 2}]
  set best ""
  foreach piece [dict get $pieces $key] {
    lassign $piece x0 y0 x1 y1
    set x [expr {min(max($middle_x, $x0), $x1 - 1)}]
    set y [expr {min(max($middle_y, $y0), $y1 - 1)}]
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $x $y $supply]
      set best_distance $distance
    }
  }
  lappend candidates $best
}

# Cells of the same supply that a point reaches, searched only in the tiles nearby
set plan_reach [dbu $spare_plan_reach]
set span [expr {int(ceil(double($plan_reach) / $tile))}]
proc reached_cells {x0 y0 supply} {
  global cells cell_tiles plan_reach span
  lassign [tile_of $x0 $y0] column row
  set reached {}
  for {set i [expr {$column - $span}]} {$i <= $column + $span} {incr i} {
    for {set j [expr {$row - $span}]} {$j <= $row + $span} {incr j} {
      if {![dict exists $cell_tiles [list $supply $i $j]]} continue
      foreach member [dict get $cell_tiles [list $supply $i $j]] {
        lassign [lindex $cells $member] x y
        if {abs($x - $x0) + abs($y - $y0) <= $plan_reach} {
          lappend reached $member
        }
      }
    }
  }
  return $reached
}

# Clusters: the candidate that reaches the most cells not yet reached, until every cell is reached.
# A cell that no candidate reaches becomes a candidate itself.
array unset covered
array unset reaches
array unset open_count
array unset reached_by
proc add_candidate {index} {
  global candidates reaches open_count reached_by covered
  set reaches($index) [reached_cells {*}[lindex $candidates $index]]
  set open_count($index) 0
  foreach member $reaches($index) {
    lappend reached_by($member) $index
    if {![info exists covered($member)]} {
      incr open_count($index)
    }
  }
}
for {set index 0} {$index < [llength $candidates]} {incr index} {
  add_candidate $index
}
set unreached [llength $cells]
set chosen {}
while {$unreached > 0} {
  set best ""
  foreach index [array names open_count] {
    if {$open_count($index) > 0 && ($best eq "" || $open_count($index) > $open_count($best))} {
      set best $index
    }
  }
  if {$best eq ""} {
    for {set member 0} {[info exists covered($member)]} {incr member} {}
    lappend candidates [lrange [lindex $cells $member] 0 2]
    set best [expr {[llength $candidates] - 1}]
    add_candidate $best
  }
  lappend chosen $best
  foreach member $reaches($best) {
    if {[info exists covered($member)]} continue
    set covered($member) 1
    incr unreached -1
    foreach index $reached_by($member) {
      incr open_count($index) -1
    }
  }
  unset open_count($best)
}

# Each cluster takes its share of the cells it reaches, a cell reached by several clusters being
# shared among them, and at least the minimum
set served [dict create]
foreach index $chosen {
  dict set served $index 0.0
}
for {set member 0} {$member < [llength $cells]} {incr member} {
  set reaching {}
  foreach index $reached_by($member) {
    if {[dict exists $served $index]} {
      lappend reaching $index
    }
  }
  foreach index $reaching {
    dict set served $index [expr {[dict get $served $index] + 1.0 / [llength $reaching]}]
  }
}

# Fence or region that holds a point, so that legal placement keeps a cluster where it was planned
proc group_at {x y supply} {
  if {$supply eq "region"} {
    return $::region_group
  }
  foreach group [[block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || $group eq $::region_group} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return "NULL"
}

# Spares at their planned point. Those of the peer region are named under it and go on its supply.
set ground [[block] findNet VSS]
set power [dict create always_on [[block] findNet VDD]]
if {$region_group ne "NULL"} {
  dict set power region [region_supply_net]
}
set clusters {}
set spares {}
set number 0
foreach index $chosen {
  lassign [lindex $candidates $index] x y supply
  set prefix [expr {$supply eq "region" ? "$region_instance." : ""}]
  set size [expr {max($spare_cluster_min, round($spare_share * [dict get $served $index]))}]
  set group [group_at $x $y $supply]
  set members {}
  for {set n 0} {$n < $size} {incr n} {
    set kind [lindex $spare_unit [expr {$n % [llength $spare_unit]}]]
    set inst [odb::dbInst_create [block] [$db findMaster ${kind}_ASAP7_75t_$spare_vt] "${prefix}spare_${number}_$n"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    [$inst findITerm VDD] connect [dict get $power $supply]
    [$inst findITerm VSS] connect $ground
    if {$kind eq "TIELOx1"} {
      set tie_net [odb::dbNet_create [block] "${prefix}spare_${number}_tie$n"]
      [$inst findITerm L] connect $tie_net
    } else {
      foreach term [$inst getITerms] {
        if {[[$term getMTerm] getIoType] eq "INPUT" && [$term getSigType] in {SIGNAL CLOCK}} {
          $term connect $tie_net
        }
      }
    }
    # A spare flop stays free of dont_touch, which would stop the tree builder
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch true
    }
    lappend members $inst
    lappend spares $inst
  }
  lappend clusters [list $number $supply $index $members]
  incr number
}

# Legal placement of the spares alone: every start cell is locked, and gets its own status back after
set held {}
foreach inst $start_insts {
  lappend held [list $inst [$inst getPlacementStatus] {*}[$inst getLocation]]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
set failed [catch {detailed_placement} message]
set moved 0
foreach entry $held {
  lassign $entry inst status x y
  $inst setPlacementStatus $status
  if {[$inst getLocation] ne [list $x $y]} {
    incr moved
  }
}
if {$failed} {
  error "spare placement: $message"
}
if {$moved} {
  error "spare placement moved $moved start cells"
}
check_placement

# Cluster boxes; the region's spares stand inside its box and the others outside it
set boxes {}
set misplaced 0
foreach cluster $clusters {
  lassign $cluster number supply index members
  set x_min Inf
  set y_min Inf
  set x_max -Inf
  set y_max -Inf
  foreach inst $members {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
    if {$region_area ne ""} {
      set inside [expr {[$box xMin] >= [$region_area xMin] && [$box xMax] <= [$region_area xMax] \
        && [$box yMin] >= [$region_area yMin] && [$box yMax] <= [$region_area yMax]}]
      set outside [expr {[$box xMax] <= [$region_area xMin] || [$box xMin] >= [$region_area xMax] \
        || [$box yMax] <= [$region_area yMin] || [$box yMin] >= [$region_area yMax]}]
      if {($supply eq "region" && !$inside) || ($supply eq "always_on" && !$outside)} {
        incr misplaced
      }
    }
  }
  lappend boxes [list $number $supply $x_min $y_min $x_max $y_max [llength $members] [dict get $served $index]]
}

# Reach: the nearest cluster box on the same supply, from every start cell
set farthest [dict create]
foreach cell $cells {
  lassign $cell x y supply inst
  set nearest Inf
  foreach box $boxes {
    lassign $box number box_supply x_min y_min x_max y_max
    if {$box_supply ne $supply} continue
    set distance [expr {max($x_min - $x, 0, $x - $x_max) + max($y_min - $y, 0, $y - $y_max)}]
    set nearest [expr {min($nearest, $distance)}]
  }
  if {![dict exists $farthest $supply] || $nearest > [lindex [dict get $farthest $supply] 0]} {
    dict set farthest $supply [list $nearest [$inst getName]]
  }
}

# Report: spares by cell, reach, utilization and the clusters
set kinds [dict create]
foreach inst $spares {
  dict incr kinds [[$inst getMaster] getName]
}
set used 0.0
set standard_cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  if {[standard_cell $inst]} {
    incr standard_cells
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set start_cells [expr {$standard_cells - [llength $spares]}]
set cluster_count [dict create]
set spare_count [dict create]
foreach box $boxes {
  lassign $box number supply x_min y_min x_max y_max size
  dict incr cluster_count $supply
  dict incr spare_count $supply $size
}
set report [open $reports/spares.txt w]
puts $report "spare_cells [llength $spares]"
puts $report "spare_clusters [llength $clusters]"
dict for {supply count} $cluster_count {
  puts $report "supply $supply clusters $count cells [dict get $spare_count $supply]"
}
puts $report "standard_cells_start $start_cells"
puts $report "standard_cells $standard_cells"
puts $report [format "spare_share_pct %.2f" [expr {100.0 * [llength $spares] / $start_cells}]]
puts $report [format "utilization_pct %.2f" [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]]
puts $report "start_cells_moved $moved"
puts $report "spares_across_region_edge $misplaced"
dict for {supply entry} $farthest {
  lassign $entry distance name
  puts $report [format "reach_max_um %s %.2f %s" $supply [microns $distance] $name]
}
foreach master [lsort [dict keys $kinds]] {
  puts $report "cell $master [dict get $kinds $master]"
}
foreach box $boxes {
  lassign $box number supply x_min y_min x_max y_max size count
  puts $report [format "cluster %d %s cells %d serves %.0f box %.3f %.3f %.3f %.3f" $number $supply $size $count \
    [microns $x_min] [microns $y_min] [microns $x_max] [microns $y_max]]
}
close $report

if {$misplaced} {
  error "$misplaced spares stand on the wrong side of the peer region's edge (see $reports/spares.txt)"
}
dict for {supply entry} $farthest {
  if {[lindex $entry 0] > [dbu $spare_reach]} {
    error [format "spare reach: %s is %.2f um from the nearest %s cluster" [lindex $entry 1] [microns [lindex $entry 0]] $supply]
  }
}
