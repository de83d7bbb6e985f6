# Sixteen chains of equal length in horizontal bands from the south, each running west to east

set placed {}
foreach flop [scan_flops] {
  lassign [$flop getLocation] x y
  lappend placed [list $y $x $flop]
}
set placed [lsort -integer -index 0 $placed]

set total [llength $placed]
set chain_report [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set band [lsort -integer -index 1 [lrange $placed $first $last]]
  stitch_chain [lmap entry $band {lindex $entry 2}] "scan_in\[$chain\]" "scan_out\[$chain\]"
  puts $chain_report "chain $chain flops [llength $band]"
}
close $chain_report
