# Abstract of the routed level for the floorplan of the level above: outline, pins and blocked layers
source flow/common.tcl
open_stage final

# Supply pins in pieces along each strap; the database keeps its own pins
if {[info exists supply_pin_piece]} {
  foreach net_name {VDD VSS} {
    set bterm [[block] findBTerm $net_name]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
    set pieces 0
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set count [expr {max(1, int(round(($x1 - $x0) / [dbu $supply_pin_piece])))}]
      set gap [dbu $supply_pin_gap]
      set step [expr {($x1 - $x0 + $gap) / $count}]
      for {set i 0} {$i < $count} {incr i} {
        set start [expr {$x0 + $i * $step}]
        set end [expr {$i == $count - 1 ? $x1 : $start + $step - $gap}]
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus FIRM
        odb::dbBox_create $bpin $layer $start $y0 $end $y1
        incr pieces
      }
    }
    puts "supply pin pieces $net_name $pieces"
  }
}

write_abstract_lef -bloat_occupied_layers $build/$level.lef
