# Outline, rows and tracks
source flow/common.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_libraries
read_verilog $build/1_synth.v
link_design $::env(TOP)
read_timing

# Areas from the netlist
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}

# Scan flops are wider than the plain ones that synthesis maps to
set db [ord::get_db]
set plain [$db findMaster DFFHQNx1_ASAP7_75t_R]
set scan [$db findMaster SDFHx1_ASAP7_75t_R]
set scan_area [expr {$flops * [microns [expr {[$scan getWidth] - [$plain getWidth]}]] * [microns [$plain getHeight]]}]

# Core for the utilization wanted once the tree and repairs are in
set final_area [expr {($cell_area + $scan_area) * (1.0 + $layout_growth + $tap_share) + $macro_area}]
set core_area [expr {$final_area / $target_utilization}]
set site_width 0.054
set row_height 0.27
set width_step [expr {$site_width * 4 * $slice_columns}]
set core_width [expr {ceil(sqrt($core_area / $core_aspect) / $width_step) * $width_step}]
set core_height [expr {ceil($core_area / $core_width / (2 * $row_height)) * 2 * $row_height}]
if {[info exists fixed_core]} {
  lassign $fixed_core core_width core_height
}

set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(TRACKS_TCL)

set summary [open $reports/floorplan.txt w]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "scan_growth_um2 %.1f" $scan_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary "flops $flops"
puts $summary [format "core_um %.3f %.3f" $core_width $core_height]
puts $summary [format "die_um %.3f %.3f" $die_width $die_height]
puts $summary [format "planned_final_utilization_pct %.1f" [expr {100.0 * $final_area / ($core_width * $core_height)}]]
close $summary

save_stage 2_floorplan
