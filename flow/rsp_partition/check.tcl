# Partition floorplan: register file pairs, slice columns, pin edges and order

if {$max_routing_layer ne "M6"} {
  miss "the flow routes up to $max_routing_layer; partitions use M1 to M6"
}

set die [$block getDieArea]
set column_width [expr {double([$core dx]) / $slice_columns}]
set tolerance [ord::microns_to_dbu 0.06]

# Register files: slice 2k R0 and 2k+1 mirrored, backs on the column boundary, top on the core's edge
set rams [dict create]
foreach macro $macros {
  if {[regexp {slice[^0-9]*([0-9]+)} [$macro getName] -> slice]} {
    dict set rams $slice $macro
  }
}
if {[dict size $rams] != $slice_columns} {
  miss "[dict size $rams] register files found for $slice_columns slices"
}
dict for {slice macro} $rams {
  set box [$macro getBBox]
  set boundary [expr {[$core xMin] + ($slice | 1) * $column_width}]
  set wanted [expr {$slice % 2 ? "MY" : "R0"}]
  if {[$macro getOrient] ne $wanted} {
    miss "register file of slice $slice is [$macro getOrient], not $wanted"
  }
  set back [expr {$slice % 2 ? [$box xMin] : [$box xMax]}]
  if {abs($back - $boundary) > $tolerance} {
    miss "register file of slice $slice has its back [format %.3f [um [expr {round($back - $boundary)}]]] um off its column boundary"
  }
  if {[$core yMax] - [$box yMax] > 2 * $tolerance} {
    miss "register file of slice $slice stands [format %.3f [um [expr {[$core yMax] - [$box yMax]}]]] um below the north edge"
  }
}

proc pin_side {name} {
  lassign [port_location $name] x y
  set die [$::block getDieArea]
  if {$y == {}} {
    return none
  }
  set edges [list [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
    [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
  return [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
}

# Slice ports: south edge, inside their own column, in the order of the port list
for {set slice 0} {$slice < $slice_columns} {incr slice} {
  set ports [list "slc_dirty_valid\[$slice\]" "slc_dirty_ready\[$slice\]"]
  for {set bit 0} {$bit < 16} {incr bit} { lappend ports "slc_dirty_event\[[expr {16 * $slice + $bit}]\]" }
  lappend ports "slc_flush_valid\[$slice\]" "slc_flush_ready\[$slice\]"
  for {set bit 0} {$bit < 24} {incr bit} { lappend ports "slc_flush_req\[[expr {24 * $slice + $bit}]\]" }
  lappend ports "slc_wbc_valid\[$slice\]" "slc_wbc_ready\[$slice\]"
  for {set bit 0} {$bit < 16} {incr bit} { lappend ports "slc_wbc_data\[[expr {16 * $slice + $bit}]\]" }
  set left [expr {[$core xMin] + $slice * $column_width}]
  set previous -1
  foreach port $ports {
    set side [pin_side $port]
    set x [lindex [port_location $port] 0]
    if {$side ne "south"} {
      miss "$port lies on the $side edge, not the south"
    } elseif {$x < $left || $x > $left + $column_width} {
      miss "$port lies outside the column of slice $slice"
    } elseif {$x <= $previous} {
      miss "$port is out of order"
    }
    set previous $x
  }
}

# Control pins: north edge, between the second and the third pair
set control_left [[[dict get $rams 3] getBBox] xMax]
set control_right [[[dict get $rams 4] getBBox] xMin]
foreach port {clk_l2 rst_l2_n prm_start_valid prm_start_inval cfg_preclean_en scan_en scan_mode} {
  lappend control_ports $port
}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend control_ports "prm_start_num\[$bit\]" "prm_done_num\[$bit\]" "cfg_preclean_limit\[$bit\]"
}
foreach port $control_ports {
  set x [lindex [port_location $port] 0]
  if {[pin_side $port] ne "north" || $x < $control_left || $x > $control_right} {
    miss "$port lies outside the north edge between the second and third register file pairs"
  }
}

# Scan ports: inputs west, outputs east, chain 0 southmost
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {[pin_side "scan_in\[$chain\]"] ne "west"} {
    miss "scan_in\[$chain\] is not on the west edge"
  }
  if {[pin_side "scan_out\[$chain\]"] ne "east"} {
    miss "scan_out\[$chain\] is not on the east edge"
  }
  lappend scan_in_heights [lindex [port_location "scan_in\[$chain\]"] 1]
}
if {$scan_in_heights ne [lsort -integer $scan_in_heights]} {
  miss "scan inputs are not in order from the south"
}
