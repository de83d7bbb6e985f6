# Scan flops in place of the plain ones, and clock gates opened by scan_en
source flow/common.tcl
open_stage 4_grid

set db [ord::get_db]
set scan_en [[block] findNet scan_en]
if {$scan_en eq "NULL"} {
  error "scan_en has no net"
}

# DFFHQNxN becomes SDFHxN of the same threshold. Both store D and drive QN, so the functional
# connections carry over; the scan input stays open until the chains are stitched after placement.
set swapped 0
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} continue
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create [block] $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}

# Clock gates from synthesis have their test enable tied low
set gates 0
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_en} {
    $enable disconnect
    $enable connect $scan_en
    incr gates
  }
}

set summary [open $reports/scan_swap.txt w]
puts $summary "scan_flops $swapped"
puts $summary "clock_gates_on_scan_en $gates"
close $summary

save_stage 5_scan
