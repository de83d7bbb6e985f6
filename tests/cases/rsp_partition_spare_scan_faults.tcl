# Spare faults for the floorplan check's scan count: it must report the first two and pass over the third

set db [ord::get_db]

# A chained scan flop named as a spare
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst rename spare_9999_0
    break
  }
}

# A plain flop that is no spare, on no chain
odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] u_lost_flop

# A spare flop off the chains, as the engineering change adds them
odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] spare_9998_6
