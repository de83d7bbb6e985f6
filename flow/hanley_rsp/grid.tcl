# Top power grid: rails and M5 to M7 straps over the top's rows, M7 over the partitions' M6 pins,
# and M8 and M9 in VDD and VSS pairs under every row and column of bumps

set die [[block] getDieArea]
set bump_x [expr {[microns [$die dx]] / 2.0}]
set bump_y [expr {[microns [$die dy]] / 2.0}]
set core [[block] getCoreArea]

# Supplies
set moved [connect_region_supply]
set_voltage_domain -power VDD -ground VSS
set_voltage_domain -name $region_domain -region $region_domain -power $region_supply -ground VSS

# Offset of the first VSS strap of a pair from a grid's corner, so that the pair sits astride a
# bump line: VSS on one side of it, VDD on the other. pdngen counts the offset to a strap's centre.
proc pair_offset {strap line origin} {
  lassign $strap width spacing pitch
  set first [expr {$line - ($spacing + $width) / 2.0 - $origin}]
  return [expr {$first - floor($first / $pitch) * $pitch}]
}

# One grid for each domain, alike but for the power net
proc domain_grid {name domain area straps} {
  lassign $area x0 y0
  define_pdn_grid -name $name -voltage_domains $domain -pins M9
  add_pdn_stripe -grid $name -layer M1 -width $::rail_width -followpins
  add_pdn_stripe -grid $name -layer M2 -width $::rail_width -followpins
  foreach {layer strap offset} [list M5 [dict get $straps M5] 0.3 M6 [dict get $straps M6] 0.513 \
    M7 [dict get $straps M7] 0.3] {
    lassign $strap width spacing pitch
    add_pdn_stripe -grid $name -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  lassign $::m8_strap width spacing pitch
  add_pdn_stripe -grid $name -layer M8 -width $width -spacing $spacing -pitch $pitch \
    -offset [pair_offset $::m8_strap $::bump_y $y0]
  lassign $::m9_strap width spacing pitch
  add_pdn_stripe -grid $name -layer M9 -width $width -spacing $spacing -pitch $pitch \
    -offset [pair_offset $::m9_strap $::bump_x $x0]

  # Vias above M6 keep the deck's cut spacing only at these pitches
  add_pdn_connect -grid $name -layers {M1 M2}
  add_pdn_connect -grid $name -layers {M2 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $name -layers {M7 M8}
  add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch 0.114
}

domain_grid core Core [list [microns [$core xMin]] [microns [$core yMin]]] \
  [dict create M5 $m5_strap M6 $m6_strap M7 $m7_strap]
set box [region_box]
domain_grid peer $region_domain [list [microns [$box xMin]] [microns [$box yMin]]] \
  [dict create M5 $region_m5_strap M6 $region_m6_strap M7 $region_m7_strap]

# Partitions bring VDD and VSS on M6 over their whole area; the M7 straps pick them up
# The halo stays inside the rows' cut, so that the core straps reach the first rail above and below
# each partition. With the rows' own margin as halo, those two rails were fed only at their ends and
# dropped 23 mV at a clock buffer in the middle.
define_pdn_grid -name partitions -macro -cells $partition_cell -halo $partition_grid_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Queue register files: their M4 rails join the region's M5 straps
define_pdn_grid -name queues -macro -cells $queue_cell -voltage_domains $region_domain \
  -halo [list $macro_halo $row_halo $macro_halo $row_halo]
add_pdn_connect -grid queues -layers {M4 M5}
