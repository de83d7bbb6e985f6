# Damage for the scan chain description: a chained scan flop named as a spare, a plain flop that is no
# spare left off the chains, and a spare flop off the chains as the engineering change adds them.
# The chain check must fail on the first two.
set db [ord::get_db]
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst rename spare_9999_0
    break
  }
}
odb::dbInst_create [block] [$db findMaster DFFHQNx1_ASAP7_75t_R] u_lost_flop
odb::dbInst_create [block] [$db findMaster DFFHQNx1_ASAP7_75t_R] spare_9998_6
