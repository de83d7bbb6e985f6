# Top pins: slice ports straight below their partition pins, control and interfaces on the west edge,
# peer flits on the notch's two inner edges

set die [[block] getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set notch_x [expr {$die_width / 2.0}]
set notch_y [expr {$die_height / 2.0}]
set tech [[ord::get_db] getTech]

proc track_grid {layer_name} {
  set layer [$::tech findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [microns $origin] [microns $step]]
}

proc on_track {layer_name value} {
  lassign [track_grid $layer_name] origin step
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# A pin on a die edge at a point along it
proc edge_pin {port edge layer along} {
  switch $edge {
    south { set location [list $along 0] }
    west { set location [list 0 $along] }
    east { set location [list $::die_width $along] }
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

# Ports in order along an edge, centred on a point, every pitch_tracks-th track
proc edge_row {ports edge layer centre} {
  lassign [track_grid $layer] origin step
  set pitch [expr {$::pin_pitch_tracks * $step}]
  set first [on_track $layer [expr {$centre - ([llength $ports] - 1) * $pitch / 2.0}]]
  set index 0
  foreach port $ports {
    edge_pin $port $edge $layer [expr {$first + $index * $pitch}]
    incr index
  }
}

# The notch edges lie inside the die, so their pins are drawn directly: each shape touches the edge
# from our side and points away from the notch.
proc notch_pin {port edge layer along} {
  set bterm [[block] findBTerm $port]
  set half [expr {[[$::tech findLayer $layer] getWidth] / 2}]
  set depth [dbu 0.2]
  set middle [dbu $along]
  set bpin [odb::dbBPin_create $bterm]
  if {$edge eq "west"} {
    set x [dbu $::notch_x]
    odb::dbBox_create $bpin [$::tech findLayer $layer] [expr {$x - $depth}] [expr {$middle - $half}] $x [expr {$middle + $half}]
  } else {
    set y [dbu $::notch_y]
    odb::dbBox_create $bpin [$::tech findLayer $layer] [expr {$middle - $half}] [expr {$y - $depth}] [expr {$middle + $half}] $y
  }
  $bpin setPlacementStatus FIRM
}

proc notch_row {ports edge layer first} {
  lassign [track_grid $layer] origin step
  set pitch [expr {$::pin_pitch_tracks * $step}]
  set first [on_track $layer $first]
  set index 0
  foreach port $ports {
    notch_pin $port $edge $layer [expr {$first + $index * $pitch}]
    incr index
  }
  return [expr {$first + ($index - 1) * $pitch}]
}

proc bits {name count} {
  set names {}
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc port_width {name} {
  set count 0
  while {[[block] findBTerm "$name\[$count\]"] ne "NULL"} {
    incr count
  }
  return $count
}

# Slice ports and scan ports 0 to 15: each top port that reaches a partition pin without logic
# between them sits where that pin projects onto the nearest die edge, on the pin's layer
set straight 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $partition_cell} continue
  foreach term [$inst getITerms] {
    set name [[$term getMTerm] getName]
    if {![string match slc_* $name] && ![string match scan_in* $name] && ![string match scan_out* $name]} continue
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} continue
    set port [[lindex [$net getBTerms] 0] getName]
    set pin_box [$term getBBox]
    set layer [[lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {[string match slc_* $name]} {
      edge_pin $port south [$layer getName] [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    } elseif {[string match scan_in* $name]} {
      edge_pin $port west [$layer getName] [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    } else {
      edge_pin $port east [$layer getName] [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    }
    incr straight
  }
}

# Clock and reset of the L2 domain in the channel between partitions 1 and 2
set partition_boxes {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq $partition_cell} {
    lappend partition_boxes [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]]
  }
}
set partition_boxes [lsort -real -index 0 $partition_boxes]
set channel_centre [expr {([lindex $partition_boxes 1 1] + [lindex $partition_boxes 2 0]) / 2.0}]
edge_row {rst_l2_n clk_l2} south $slice_pin_layer $channel_centre

# West edge of the quadrant, from north to south: AHB with the fabric clock, the sync port, then
# the regulator handshake and scan control
set quadrant_height [expr {$die_height - $notch_y}]
set ahb_ports [concat ahb_hsel [bits ahb_haddr [port_width ahb_haddr]] [bits ahb_htrans [port_width ahb_htrans]] \
  ahb_hwrite [bits ahb_hsize [port_width ahb_hsize]] [bits ahb_hburst [port_width ahb_hburst]] \
  [bits ahb_hprot [port_width ahb_hprot]] ahb_hready [bits ahb_hwdata [port_width ahb_hwdata]] \
  ahb_hreadyout ahb_hresp [bits ahb_hrdata [port_width ahb_hrdata]] clk_fab rst_fab_n]
edge_row $ahb_ports west $edge_pin_layer [expr {$notch_y + 0.8 * $quadrant_height}]
set sync_ports [concat sync_req_valid sync_req_ready [bits sync_req_data [port_width sync_req_data]] \
  sync_rsp_valid sync_rsp_ready [bits sync_rsp_data [port_width sync_rsp_data]]]
edge_row $sync_ports west $edge_pin_layer [expr {$notch_y + 0.5 * $quadrant_height}]
set control_ports {pwr_peer_req pwr_peer_ack scan_en scan_mode}
for {set chain $partition_chains} {$chain < [port_width scan_in]} {incr chain} {
  lappend control_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
edge_row $control_ports west $edge_pin_layer [expr {$notch_y + 0.2 * $quadrant_height}]

# Peer transmit side on the notch's west edge, centred on the TX register files
set tx_low ""
set tx_high ""
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $queue_cell || ![string match *tx_queue* [$inst getName]]} continue
  set bbox [$inst getBBox]
  set tx_low [expr {$tx_low eq "" ? [$bbox yMin] : min($tx_low, [$bbox yMin])}]
  set tx_high [expr {$tx_high eq "" ? [$bbox yMax] : max($tx_high, [$bbox yMax])}]
}
set tx_ports [concat peer_link_en peer_tx_valid peer_tx_credit [bits peer_tx_flit [port_width peer_tx_flit]]]
lassign [track_grid $notch_pin_layer_west] origin step
set tx_first [expr {[microns [expr {($tx_low + $tx_high) / 2}]] - ([llength $tx_ports] - 1) * $pin_pitch_tracks * $step / 2.0}]
set tx_last [notch_row $tx_ports west $notch_pin_layer_west $tx_first]

# Peer receive side on the notch's south edge, starting at the corner
set rx_ports [concat peer_rx_valid peer_rx_credit [bits peer_rx_flit [port_width peer_rx_flit]]]
set rx_last [notch_row $rx_ports south $notch_pin_layer_south [expr {$notch_x + $core_margin}]]

# Every port has its pin
set unplaced {}
foreach bterm [[block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: [lrange $unplaced 0 20]"
}

set summary [open $reports/pins.txt w]
puts $summary "ports [llength [[block] getBTerms]]"
puts $summary "straight_to_partition $straight"
puts $summary [format "notch_west_pins_um x %.3f y %.3f to %.3f" $notch_x $tx_first $tx_last]
puts $summary [format "notch_south_pins_um y %.3f x %.3f to %.3f" $notch_y [expr {$notch_x + $core_margin}] $rx_last]
close $summary
