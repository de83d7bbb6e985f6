# Register files: four back-to-back pairs against the north edge

set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_top [microns [$core yMax]]
set column_width [expr {[microns [$core dx]] / $slice_columns}]

# Each register file belongs to the slice whose index its instance path carries
set rams [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $macro_cell} continue
  if {![regexp {slice[^0-9]*([0-9]+)} [$inst getName] -> slice]} {
    error "register file [$inst getName] names no slice"
  }
  dict set rams $slice $inst
}
if {[dict size $rams] != $slice_columns} {
  error "found [dict size $rams] register files for $slice_columns slices"
}

# Slice 2k sits R0 with its pins facing west into column 2k, slice 2k+1 mirrored with its pins facing
# east into column 2k+1. Their backs meet on the column boundary. The bottom edge is put on the M4 pitch
# of 48 nm so that the pins land on tracks.
set master [[ord::get_db] findMaster $macro_cell]
set ram_width [microns [$master getWidth]]
set ram_height [microns [$master getHeight]]
set bottom [expr {floor(($core_top - $ram_height) / 0.048) * 0.048}]
dict for {slice inst} $rams {
  set boundary [expr {$core_left + (($slice | 1) * $column_width)}]
  set boundary [expr {round($boundary / 0.054) * 0.054}]
  if {$slice % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list [expr {$boundary - $ram_width}] $bottom] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $boundary $bottom] -orientation MY -exact
  }
  $inst setPlacementStatus FIRM
}
