# Supply of every cell on the final layout: the peer region's cells, taps and fill on VDD_PEER, every
# other cell on VDD, all on VSS. Any miss fails the stage.
source flow/common.tcl
source flow/$level/region.tcl
read_db $build/final.odb

# A case from tests/cases may damage the layout first, to see the check fail
if {[info exists ::env(REGION_CASE)] && $::env(REGION_CASE) ne ""} {
  source $::env(REGION_CASE)
}

set box [region_box]
set group [[block] findGroup $region_domain]
set supply [[block] findNet $region_supply]
set always_on [[block] findNet VDD]
set ground [[block] findNet VSS]

set counts [dict create]
set misses {}
set spare_pattern {^(.*\.)?spare_[0-9]+_[0-9]+$}
proc miss {text} {
  lappend ::misses $text
}

foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] && [$master getName] eq $partition_cell} {
    set kind partition
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
    set kind fill
  } else {
    set kind cell
  }

  # Region cells: those named under u_peer, the flow's own among them, and the taps and fill
  # standing in its rows
  set named [under_prefix $inst $region_instance]
  set inside [inside_box $inst $box]
  set region_cell [expr {$named || ($kind in {tap fill} && $inside)}]

  if {!$named && [$inst getGroup] eq $group} {
    miss "$name ([$master getName]) is in the region's group but not named under $region_instance"
  }
  if {$region_cell && $kind in {cell macro} && !$inside} {
    miss "$name of the region stands outside its box"
  }
  if {!$region_cell && $kind eq "cell" && $inside} {
    miss "$name is always on but stands in the region's box"
  }

  # Supply pins; a partition brings its own grid and is joined at its pins on M6
  if {$kind eq "partition"} {
    dict incr counts partition_VDD
    continue
  }
  set power [$inst findITerm VDD]
  set power_net [expr {$power eq "NULL" || [$power getNet] eq "NULL" ? "none" : [[$power getNet] getName]}]
  set ground_term [$inst findITerm VSS]
  if {$ground_term eq "NULL" || [$ground_term getNet] ne $ground} {
    miss "$name has no VSS"
  }
  set expected [expr {$region_cell ? $region_supply : "VDD"}]
  if {$power_net ne $expected} {
    miss "$name ($kind) is on $power_net, not $expected"
  }
  set origin [expr {$named ? "named" : ($region_cell ? "rows" : "always_on")}]
  dict incr counts "${origin}_${kind}_$power_net"

  # Spare cells (spare_<cluster>_<n>) are among the cells above and are counted again on their own
  if {[regexp $spare_pattern $name]} {
    dict incr counts "${origin}_spare_$power_net"
  }
}

# Bumps of the region's rail, from the grid stage
set bumps 0
set bump_file [open $build/bumps.csv]
foreach line [lrange [split [read $bump_file] "\n"] 1 end] {
  if {[lindex [split $line ,] 0] eq $region_supply} {
    incr bumps
  }
}
close $bump_file

set report [open $reports/region_check.tmp w]
puts $report [format "region_box_um %.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
foreach key [lsort [dict keys $counts]] {
  puts $report "$key [dict get $counts $key]"
}
puts $report "bumps_$region_supply $bumps"
puts $report "misses [llength $misses]"
foreach text [lrange $misses 0 49] {
  puts $report "MISS $text"
}
close $report
if {[llength $misses] > 0} {
  file rename -force $reports/region_check.tmp $reports/region_check_failed.txt
  error "peer region supply: [llength $misses] misses, the first: [lindex $misses 0] (see $reports/region_check_failed.txt)"
}
file rename -force $reports/region_check.tmp $reports/region_check.txt
