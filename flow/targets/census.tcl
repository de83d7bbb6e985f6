# Cells, areas and partition boxes of one level's final database, for the cell, threshold and floorplan targets
source flow/common.tcl
set odb_file $::env(CENSUS_ODB)
read_db $odb_file

# A case from tests/cases may damage the layout first, to see a target fail
if {[info exists ::env(CENSUS_CASE)] && $::env(CENSUS_CASE) ne ""} {
  source $::env(CENSUS_CASE)
}

set block [block]

# Kinds: standard cells by threshold, taps, fillers, decaps, register files and partitions. A
# standard cell whose name gives no threshold is counted as unknown, which fails the threshold and
# cell count targets.
set counts [dict create cell_R 0 cell_L 0 cell_SL 0 unknown 0 tap 0 fill 0 decap 0 macro 0 partition 0 unplaced 0]
set areas [dict create cell 0.0 tap 0.0 fill 0.0 decap 0.0 macro 0.0 partition 0.0]
set unknown {}
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set kind [expr {$name eq "rsp_partition" ? "partition" : "macro"}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set kind [expr {[string match DECAP* $name] ? "decap" : "fill"}]
  } else {
    set kind cell
  }

  if {$kind eq "partition"} {
    set box [$inst getBBox]
    lappend boxes [format "partition_box %s %.3f %.3f %.3f %.3f" [$inst getName] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  if {$kind ne "cell"} {
    dict incr counts $kind
    continue
  }
  if {![$inst isPlaced]} {
    dict incr counts unplaced
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> threshold]} {
    dict incr counts cell_$threshold
  } else {
    dict incr counts unknown
    if {[llength $unknown] < 10} {
      lappend unknown "[$inst getName] $name"
    }
  }
}

set core [$block getCoreArea]
set census [open $::env(CENSUS_OUT) w]
puts $census "design [$block getName]"
puts $census "database $odb_file"
dict for {kind count} $counts {
  puts $census "count_$kind $count"
}
dict for {kind area} $areas {
  puts $census [format "area_${kind}_um2 %.3f" $area]
}
puts $census [format "core_box %.3f %.3f %.3f %.3f" [microns [$core xMin]] [microns [$core yMin]] \
  [microns [$core xMax]] [microns [$core yMax]]]
foreach line $boxes {
  puts $census $line
}
foreach line $unknown {
  puts $census "unknown_cell $line"
}
close $census
