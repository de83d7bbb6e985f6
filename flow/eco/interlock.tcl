# Chiplet id interlock: a hold multiplexer on the D pins of the two id flops
#
# The six CTRL flops share one clock gate, which opens on a CTRL write and in reset. Resynthesis would
# give the id flops a gate of their own and move them off the kept tree, so the change is made on D
# instead: D takes the written bit while the power controller is in S_OFF (or in reset, where that bit
# is already cleared), and the flop's own value in every other state. S_OFF is state 0, so "off" is
# the AND of the four state flops' QN outputs, the nets that already feed the PEER_STATUS read decode.

proc eco_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "interlock: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [odb::dbNet_create [block] $name]
  if {$net eq "NULL"} {
    error "interlock: net $name exists already"
  }
  return $net
}

proc eco_cell {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "interlock: no cell $master_name"
  }
  set inst [odb::dbInst_create [block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_new_cells $inst
  return $inst
}

proc eco_connect {inst pin net} {
  set term [$inst findITerm $pin]
  if {[$term getNet] ne "NULL"} {
    lappend ::eco_touched_nets [$term getNet]
    $term disconnect
  }
  $term connect $net
  lappend ::eco_touched_nets $net
}

# Flops of the change, found by their register names
set id_flops {}
foreach bit {0 1} {
  lappend id_flops [eco_inst "u_regs.cfg_chiplet_id\[$bit\]\$_SDFFE_PP0P_"]
}
set state_qn {}
foreach bit {0 1 2 3} {
  set flop [eco_inst "u_pwr.state\[$bit\]\$_SDFFE_PP0P_"]
  lappend state_qn [[$flop findITerm QN] getNet]
}

# Each id flop's D comes from an AND of the written bit and the reset release; the release is the
# input net that both ANDs share
set old_d {}
set and_inputs {}
foreach flop $id_flops {
  set net [[$flop findITerm D] getNet]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || ![string match "AND2*" [[$driver getMaster] getName]]} {
    error "interlock: D of [$flop getName] is not driven by an AND2"
  }
  lappend old_d $net
  lappend and_inputs [list [[$driver findITerm A] getNet] [[$driver findITerm B] getNet]]
}
set shared {}
foreach net [lindex $and_inputs 0] {
  if {[lsearch -exact [lindex $and_inputs 1] $net] >= 0} {
    lappend shared $net
  }
}
if {[llength $shared] != 1} {
  error "interlock: the D drivers share [llength $shared] input nets, expected the reset release alone"
}
set release [lindex $shared 0]
puts "interlock: reset release [$release getName], state nets [lmap net $state_qn {$net getName}]"

set anchor [[lindex $id_flops 0] getBBox]
set x [$anchor xMin]
set y [$anchor yMin]

# Region off: state 0
set off [eco_net u_regs.chiplet_id_off]
set off_n [eco_net u_regs.chiplet_id_off_n]
set gate [eco_cell u_regs.chiplet_id_off_and AND4x1_ASAP7_75t_R $x $y]
foreach pin {A B C D} net $state_qn {
  eco_connect $gate $pin $net
}
eco_connect $gate Y $off
set gate [eco_cell u_regs.chiplet_id_off_inv INVx1_ASAP7_75t_R $x $y]
eco_connect $gate A $off
eco_connect $gate Y $off_n

# Per bit: D = off & old D | not off & release & Q, with Q from the flop's QN
foreach flop $id_flops d $old_d bit {0 1} {
  set q [eco_net u_regs.chiplet_id_q_$bit]
  set next [eco_net u_regs.chiplet_id_next_$bit]
  set bbox [$flop getBBox]
  set gate [eco_cell u_regs.chiplet_id_q_inv_$bit INVx1_ASAP7_75t_R [$bbox xMin] [$bbox yMin]]
  eco_connect $gate A [[$flop findITerm QN] getNet]
  eco_connect $gate Y $q
  set gate [eco_cell u_regs.chiplet_id_hold_$bit AO32x1_ASAP7_75t_R [$bbox xMin] [$bbox yMin]]
  eco_connect $gate A1 $off_n
  eco_connect $gate A2 $release
  eco_connect $gate A3 $q
  eco_connect $gate B1 $off
  eco_connect $gate B2 $d
  eco_connect $gate Y $next
  eco_connect $flop D $next
}

puts "interlock: [llength $::eco_new_cells] cells in the change so far, [llength [lsort -unique $::eco_touched_nets]] nets touched"
