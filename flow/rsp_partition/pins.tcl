# Slice ports at the foot of their columns, control at the north centre, scan chains west to east

set die [[block] getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set column_width [expr {[microns [$core dx]] / $slice_columns}]

# Track grid of a layer in the direction across its wires
proc track_grid {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [microns $origin] [microns $step]]
}

# Pins in order along an edge, centred on a point, on every pitch-th track
proc place_row {ports edge layer centre pitch_tracks} {
  lassign [track_grid $layer] origin step
  set pitch [expr {$pitch_tracks * $step}]
  set first [expr {$centre - ([llength $ports] - 1) * $pitch / 2.0}]
  set first [expr {$origin + round(($first - $origin) / $step) * $step}]
  set index 0
  foreach port $ports {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $::die_height] }
      west { set location [list 0 $along] }
      east { set location [list $::die_width $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bits {name low count} {
  set names {}
  for {set bit $low} {$bit < $low + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Slice ports, slice s at the foot of column s
for {set slice 0} {$slice < $slice_columns} {incr slice} {
  set ports [list "slc_dirty_valid\[$slice\]" "slc_dirty_ready\[$slice\]"]
  lappend ports {*}[bits slc_dirty_event [expr {16 * $slice}] 16]
  lappend ports "slc_flush_valid\[$slice\]" "slc_flush_ready\[$slice\]"
  lappend ports {*}[bits slc_flush_req [expr {24 * $slice}] 24]
  lappend ports "slc_wbc_valid\[$slice\]" "slc_wbc_ready\[$slice\]"
  lappend ports {*}[bits slc_wbc_data [expr {16 * $slice}] 16]
  set centre [expr {$core_left + ($slice + 0.5) * $column_width}]
  place_row $ports south $slice_pin_layer $centre $slice_pin_pitch_tracks
}

# Control between the second and third pairs of register files, with the clock in the middle
set control [concat [bits prm_start_num 0 6] prm_start_valid prm_start_inval rst_l2_n scan_en scan_mode \
  clk_l2 [bits prm_done_num 0 6] cfg_preclean_en [bits cfg_preclean_limit 0 6]]
place_row $control north $control_pin_layer [expr {$core_left + 4 * $column_width}] $control_pin_pitch_tracks

# Chain i enters on the west edge and leaves on the east edge at the middle of band i, counted from the south
set band_height [expr {[microns [$core dy]] / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set middle [expr {$core_bottom + ($chain + 0.5) * $band_height}]
  place_row [list "scan_in\[$chain\]"] west $scan_pin_layer $middle 1
  place_row [list "scan_out\[$chain\]"] east $scan_pin_layer $middle 1
}
