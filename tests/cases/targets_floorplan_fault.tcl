# Floorplan faults: partitions 2 and 3 moved 4 um east, and a tenth of the partition's standard cells removed, do-not-touch spares aside
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
if {[$block getName] eq "hanley_rsp"} {
  foreach name {u_part2 u_part3} {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 4 * $scale}] $y
  }
} elseif {[$block getName] eq "rsp_partition"} {
  set index 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch]} continue
    if {[incr index] % 10 == 0} {
      odb::dbInst_destroy $inst
    }
  }
}
