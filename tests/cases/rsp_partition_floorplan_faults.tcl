# Faults for the floorplan check on the placed partition: it must report each of them

# Register file of slice 3 turned back to R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {slice[^0-9]*3[^0-9]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

# The dirty valid of slice 0 moved to the west edge
set pin [lindex [[$block findBTerm "slc_dirty_valid\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M4] 0 20000 80 20024

# Chain 5 cut from its scan input
[$block findBTerm "scan_in\[5\]"] disconnect
