# Queue register files in the peer region: TX above RX, each pair side by side against the region's
# east edge. All four are mirrored (MY), so their M4 pins face east toward the notch, each across a
# channel of its own. The RX pair stands at the region's south edge, nearest the notch corner where
# peer_rx enters. Turning the RX pair to face south would take R90, which puts the M4 pins and
# supply rails across M4's direction and out of reach of the M5 straps.

set region [[[block] findGroup $region_domain] getRegion]
set region_box [lindex [$region getBoundaries] 0]
set region_x1 [microns [$region_box xMax]]
set region_y0 [microns [$region_box yMin]]
set region_y1 [microns [$region_box yMax]]

set queues [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $queue_cell} continue
  if {![regexp {(tx|rx)_queue.*\[([0-9]+)\\?\]} [$inst getName] -> queue half]} {
    error "queue macro [$inst getName] names no queue and half"
  }
  dict set queues $queue $half $inst
}
foreach queue {tx rx} {
  if {![dict exists $queues $queue] || [dict size [dict get $queues $queue]] != 2} {
    error "expected two macros of the $queue queue"
  }
}

# Half 1 stands against the channel at the east edge, half 0 one channel further west.
# Bottom edges lie on the M4 pitch so that the pins land on tracks.
set master [[ord::get_db] findMaster $queue_cell]
set queue_width [microns [$master getWidth]]
set queue_height [microns [$master getHeight]]
set rx_bottom [expr {ceil(($region_y0 + $macro_halo) / 0.048) * 0.048}]
set tx_bottom [expr {floor(($region_y1 - $macro_halo - $queue_height) / 0.048) * 0.048}]
if {$tx_bottom < $rx_bottom + $queue_height + $queue_gap} {
  error "the peer region is too low for the TX and RX register files one above the other"
}
set macro_report [open $reports/macros.txt w]
foreach {queue bottom} [list tx $tx_bottom rx $rx_bottom] {
  foreach half {1 0} {
    set inst [dict get $queues $queue $half]
    set right [expr {$region_x1 - $queue_channel - (1 - $half) * ($queue_width + $queue_channel)}]
    set left [expr {floor(($right - $queue_width) / 0.054) * 0.054}]
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation MY -exact
    $inst setPlacementStatus FIRM
    puts $macro_report [format "%s %s %.3f %.3f MY" $queue $half $left $bottom]
  }
}
close $macro_report
