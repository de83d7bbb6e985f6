# Taps, the power grid of both domains, the VSS joints at the region's edge and the bump list
source flow/common.tcl
source flow/$level/region.tcl
open_stage 3_place_io

# Rows stop short of each macro's sides by the halo, but only row_halo below and above it: the
# partitions stand 4 um from the south edge, and the rows under them hold the hold buffers of the
# slice outputs, right at their pins.
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $macro_halo -halo_width_y $row_halo

source flow/$level/grid.tcl
pdngen

# pdngen leaves the domain's VSS apart from the core's. Where a VSS strap on M8 or M9 stops at the
# region's edge and the region's strap goes on along the same line, both are replaced by one strap
# that runs through, so that the vias of both sides stand on it.
set box [region_box]
set tolerance [dbu [expr {$domain_gap + 3.0}]]
set vss [[block] findNet VSS]
set joints 0
foreach layer_name {M8 M9} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set lines [dict create]
  foreach wire [$vss getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
      if {$vertical} {
        dict lappend lines "[$shape xMin] [$shape xMax]" [list [$shape yMin] [$shape yMax] $shape]
      } else {
        dict lappend lines "[$shape yMin] [$shape yMax]" [list [$shape xMin] [$shape xMax] $shape]
      }
    }
  }
  if {$vertical} {
    set edges [list [$box yMin] [$box yMax]]
  } else {
    set edges [list [$box xMin] [$box xMax]]
  }
  set joint_wire [odb::dbSWire_create $vss ROUTED]
  dict for {line spans} $lines {
    lassign $line low high
    set spans [lsort -integer -index 0 $spans]
    set run [list [lindex $spans 0]]
    foreach span [concat [lrange $spans 1 end] {{}}] {
      set joined 0
      if {$span ne ""} {
        set gap_start [lindex $run end 1]
        set gap_end [lindex $span 0]
        foreach edge $edges {
          if {$gap_end > $gap_start && $gap_end - $gap_start <= 2 * $tolerance \
            && (abs($gap_start - $edge) <= $tolerance || abs($gap_end - $edge) <= $tolerance)} {
            set joined 1
          }
        }
      }
      if {$joined} {
        lappend run $span
        continue
      }
      if {[llength $run] > 1} {
        set start [lindex $run 0 0]
        set end [lindex $run end 1]
        foreach piece $run {
          odb::dbSBox_destroy [lindex $piece 2]
        }
        if {$vertical} {
          odb::dbSBox_create $joint_wire $layer $low $start $high $end STRIPE
        } else {
          odb::dbSBox_create $joint_wire $layer $start $low $end $high STRIPE
        }
        incr joints [expr {[llength $run] - 1}]
      }
      set run [list $span]
    }
  }
}
if {$joints == 0} {
  error "no VSS strap was joined across the region's edge"
}

foreach net [list VDD VSS $region_supply] {
  check_power_grid -net $net -floorplanning
}

# Bumps on the grid anchored at the notch corner, outside the notch. VDD and VSS alternate in a
# checkerboard, and a VDD site inside the region carries VDD_PEER.
set die [[block] getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set region_x0 [microns [$box xMin]]
set region_y0 [microns [$box yMin]]
set region_x1 [microns [$box xMax]]
set region_y1 [microns [$box yMax]]
set half_pad [expr {$bump_pad / 2.0}]

# Feed points of a bump: on each strap of its net on M9 under its pad, every 4 um along the strap
proc feed_points {net x y} {
  set m9 [[[ord::get_db] getTech] findLayer M9]
  set points {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m9} continue
      set centre [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
      set inset [expr {[$shape getDX] / 2}]
      if {abs($centre - $x) > $::half_pad} continue
      foreach step {-6 -2 2 6} {
        set along [expr {$y + $step}]
        if {[dbu $along] > [$shape yMin] + $inset && [dbu $along] < [$shape yMax] - $inset} {
          lappend points [list $centre $along]
        }
      }
    }
  }
  return $points
}

set columns_west [expr {int(floor(($bump_x - $half_pad) / $bump_pitch))}]
set columns_east [expr {int(floor(($die_width - $bump_x - $half_pad) / $bump_pitch))}]
set rows_south [expr {int(floor(($bump_y - $half_pad) / $bump_pitch))}]
set rows_north [expr {int(floor(($die_height - $bump_y - $half_pad) / $bump_pitch))}]
set bumps {}
set sources [dict create VDD {} VSS {} $region_supply {}]
set supply_sites {}
for {set i -$columns_west} {$i <= $columns_east} {incr i} {
  for {set j -$rows_south} {$j <= $rows_north} {incr j} {
    set x [expr {$bump_x + $i * $bump_pitch}]
    set y [expr {$bump_y + $j * $bump_pitch}]
    if {$x >= $bump_x - $half_pad && $y >= $bump_y - $half_pad} continue
    set net_name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    set inside [expr {$x > $region_x0 && $x < $region_x1 && $y > $region_y0 && $y < $region_y1}]
    if {$net_name eq "VDD" && $inside} {
      set net_name $region_supply
      set margin [expr {min($x - $region_x0, $region_x1 - $x, $y - $region_y0, $region_y1 - $y)}]
      if {$margin >= $site_margin_min} {
        lappend supply_sites [list $x $y $margin]
      }
    }
    set points [feed_points [[block] findNet $net_name] $x $y]
    if {[llength $points] == 0} {
      error [format "bump %s at %.3f %.3f has no strap of its net under it" $net_name $x $y]
    }
    lappend bumps [list $net_name $x $y]
    foreach point $points {
      dict lappend sources $net_name $point
    }
  }
}
if {[llength $supply_sites] < $region_supply_sites_min} {
  error "only [llength $supply_sites] $region_supply sites lie $site_margin_min um inside the region"
}

# Bump list, and the feed points as the top's sign-off configuration takes them
set bump_file [open $build/bumps.csv w]
puts $bump_file "net,x_um,y_um"
foreach bump $bumps {
  puts $bump_file [format "%s,%.3f,%.3f" {*}$bump]
}
close $bump_file
set source_file [open $build/bumps.toml w]
puts $source_file "\[power\]"
dict for {net_name points} $sources {
  set entries [lmap point $points {format {["M9", %.3f, %.3f]} {*}$point}]
  puts $source_file "sources.$net_name = \[[join $entries {, }]\]"
}
close $source_file

set summary [open $reports/grid.txt w]
puts $summary "region_supply_pins_moved $moved"
puts $summary "vss_joints $joints"
foreach net_name [list VDD VSS $region_supply] {
  set count [llength [lsearch -all -index 0 $bumps $net_name]]
  puts $summary "bumps_$net_name $count"
  puts $summary "feed_points_$net_name [llength [dict get $sources $net_name]]"
}
puts $summary "region_supply_sites [llength $supply_sites]"
foreach site $supply_sites {
  puts $summary [format "region_supply_site_um %.3f %.3f margin %.3f" {*}$site]
}
close $summary
write_region_counts $reports/region_supply_grid.txt

save_stage 4_grid
