# Top outline: partition row, band, notch and the peer region's voltage domain
source flow/common.tcl
source flow/$level/region.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_libraries
read_verilog $build/1_synth.v
link_design $::env(TOP)
read_timing

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Sites and rows count from the core's corner
proc on_sites {value} {
  return [expr {$::core_margin + [snap_down [expr {$value - $::core_margin}] $::site_width]}]
}

proc on_rows {value direction} {
  return [expr {$::core_margin + [snap_$direction [expr {$value - $::core_margin}] $::row_height]}]
}

# Width W from the partition's abstract: 2W is four partitions, three channels and two margins
set db [ord::get_db]
set partition_master [$db findMaster $partition_cell]
if {$partition_master eq "NULL"} {
  error "no abstract of $partition_cell was read"
}
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set row_width [expr {$partition_count * $partition_width + ($partition_count - 1) * $channel_width}]
set half_width [snap_up [expr {($row_width + 2 * $side_margin) / 2.0}] $outline_step]
set die_width [expr {2 * $half_width}]
set die_height $half_width
set notch_x $half_width
set notch_y [expr {$half_width / 2.0}]

# Peer region from the bump grid anchored at the notch corner: region_sites pitches west of the
# notch and north of y = W/2, plus site_margin beyond the outermost sites
set region_x0 [on_sites [expr {$notch_x - $region_sites * $bump_pitch - $site_margin}]]
set region_x1 [on_sites [expr {$notch_x - $notch_clearance}]]
set region_y0 [expr {[on_rows [expr {$notch_y + $notch_clearance + $domain_overhang}] up] - $domain_overhang}]
set region_y1 [expr {[on_rows [expr {$notch_y + $region_sites * $bump_pitch + $site_margin - $domain_overhang}] down] + $domain_overhang}]
set region_box [list $region_x0 $region_y0 $region_x1 $region_y1]
if {$region_x0 < $core_margin || $region_y1 > $die_height - $core_margin} {
  error [format "the peer region %.3f %.3f %.3f %.3f does not fit in the quadrant of a %.3f um die" {*}$region_box $die_height]
}
create_voltage_domain $region_domain -area $region_box

# Die and core; the domain's rows are made apart from the core's, domain_gap to each side
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t -gap $domain_gap \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_x1 $core_y1]
source $::env(TRACKS_TCL)

# Rows are cut out of a box in microns; what is left on each side keeps its sites
proc clear_rows {x0 y0 x1 y1} {
  set box [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  lassign $box bx0 by0 bx1 by1
  foreach row [[block] getRows] {
    set bbox [$row getBBox]
    if {[$bbox xMax] <= $bx0 || [$bbox xMin] >= $bx1 || [$bbox yMax] <= $by0 || [$bbox yMin] >= $by1} continue
    set site [$row getSite]
    set step [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set sites [$row getSiteCount]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    set west_sites [expr {($bx0 - $origin_x) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create [block] ${name}_w $site $origin_x $origin_y $orient $direction [expr {min($west_sites, $sites)}] $step
    }
    set east_first [expr {($bx1 - $origin_x + $step - 1) / $step}]
    if {$east_first < $sites} {
      odb::dbRow_create [block] ${name}_e $site [expr {$origin_x + $east_first * $step}] $origin_y $orient $direction [expr {$sites - $east_first}] $step
    }
  }
}

# Notch: no rows, a placement blockage and an obstruction on every metal
clear_rows [expr {$notch_x - $core_margin}] [expr {$notch_y - $core_margin}] $die_width $die_height
odb::dbBlockage_create [block] [dbu $notch_x] [dbu $notch_y] [dbu $die_width] [dbu $die_height]
set tech [$db getTech]
# The obstructions stand notch_pin_keepout inside the notch's edges, so that the peer pins, which end
# on those edges, keep their end-of-line spacing to them
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create [block] [$tech findLayer $layer_name] [dbu [expr {$notch_x + $notch_pin_keepout}]] \
    [dbu [expr {$notch_y + $notch_pin_keepout}]] [dbu $die_width] [dbu $die_height]
}

# The domain's followpins must not meet the core's VDD rails above and below it
clear_rows [expr {$region_x0 - $domain_gap}] [expr {$region_y0 - $domain_gap}] [expr {$region_x1 + $domain_gap}] $region_y0
clear_rows [expr {$region_x0 - $domain_gap}] $region_y1 [expr {$region_x1 + $domain_gap}] [expr {$region_y1 + $domain_gap}]

# Partitions in slice order, west to east, R0
set partitions {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $partition_cell} continue
  if {![regexp {([0-9]+)$} [$inst getName] -> index]} {
    error "partition [$inst getName] has no index"
  }
  lappend partitions [list $index $inst]
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != $partition_count} {
  error "found [llength $partitions] partitions, expected $partition_count"
}
set row_west [expr {($die_width - $row_width) / 2.0}]
set partition_y [snap_up $partition_south $partition_grid]
foreach entry $partitions {
  lassign $entry index inst
  set x [snap_down [expr {$row_west + $index * ($partition_width + $channel_width)}] $partition_grid]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
set partition_top [expr {$partition_y + $partition_height}]

# Fences by name: a region with one group of the instances under a hierarchy prefix
proc add_to_group {group prefix} {
  set count 0
  foreach inst [[block] getInsts] {
    if {![under_prefix $inst $prefix]} continue
    $group addInst $inst
    incr count
  }
  if {$count == 0} {
    error "no instance is named under $prefix"
  }
  return $count
}

proc fence {name type box} {
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType $type
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  return [odb::dbGroup_create $region $name]
}

# The region holds every cell of u_peer and nothing else
set domain_group [[block] findGroup $region_domain]
[$domain_group getRegion] setRegionType EXCLUSIVE
set region_cells [add_to_group $domain_group $region_instance]
set region_logic 0
foreach inst [$domain_group getInsts] {
  if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]} {
    incr region_logic
  }
}
if {$region_logic == 0} {
  error "no logic cell of $region_instance is named under it; synthesis must keep its hierarchy in the names"
}

# Clamps of the port signals in the always-on rows between the region and the notch
set clamp_box [list [expr {$region_x1 + $domain_gap}] $notch_y [expr {$notch_x - $core_margin}] $region_y1]
set clamp_cells [add_to_group [fence clamps INCLUSIVE $clamp_box] $port_clamp_instance]

# Band pipeline in the rows between the partition row and y = W/2. The stage that meets a
# partition's pins stands in the lower half of the band right above that partition, the stage by
# the collector in the upper half under the quadrant. The boxes must not overlap, since legal
# placement gives each site to one region only.
set band_bottom [expr {$partition_top + $partition_halo}]
set band_middle [on_rows [expr {($band_bottom + $notch_y) / 2.0}] down]
fence band INCLUSIVE [list $core_margin $band_middle $notch_x $notch_y]
foreach entry $partitions {
  set inst [lindex $entry 1]
  set bbox [$inst getBBox]
  fence "band_[$inst getName]" INCLUSIVE [list [microns [$bbox xMin]] $band_bottom [microns [$bbox xMax]] $band_middle]
}
rejoin_groups

# Summary
set channels {}
set previous_east ""
foreach entry $partitions {
  set inst [lindex $entry 1]
  set bbox [$inst getBBox]
  if {$previous_east ne ""} {
    lappend channels [format %.3f [microns [expr {[$bbox xMin] - $previous_east}]]]
  }
  set previous_east [$bbox xMax]
}
set first_box [[lindex $partitions 0 1] getBBox]
set last_box [[lindex $partitions end 1] getBBox]
set summary [open $reports/floorplan.txt w]
puts $summary [format "partition_um %.3f %.3f" $partition_width $partition_height]
puts $summary [format "half_width_um %.3f" $half_width]
puts $summary [format "die_um %.3f %.3f" $die_width $die_height]
puts $summary [format "notch_corner_um %.3f %.3f" $notch_x $notch_y]
puts $summary [format "outline_area_um2 %.1f" [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]]
puts $summary "channels_um $channels"
puts $summary [format "side_margins_um %.3f %.3f" [microns [$first_box xMin]] [expr {$die_width - [microns [$last_box xMax]]}]]
puts $summary [format "partition_south_um %.3f" $partition_y]
puts $summary [format "band_height_um %.3f" [expr {$notch_y - $partition_top - $partition_halo}]]
puts $summary [format "region_box_um %.3f %.3f %.3f %.3f" {*}$region_box]
puts $summary "region_cells $region_cells"
puts $summary "region_logic_cells $region_logic"
foreach group [[block] getGroups] {
  if {[string match band* [$group getName]]} {
    puts $summary "[$group getName]_cells [llength [$group getInsts]]"
  }
}
puts $summary "clamp_cells $clamp_cells"
puts $summary "rows [llength [[block] getRows]]"
close $summary

save_stage 2_floorplan
