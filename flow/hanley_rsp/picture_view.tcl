# View settings for the top's placement and layout pictures, run inside the viewer

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Regions" visible true

# The routed picture shows the top's own metal up to M7 as well
if {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)} {
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}

# Region cells, band pipeline, clamps, scan lockup latches and the other top cells by name
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [$master getType] eq "CORE_SPACER"} continue
  if {[string match u_peer.* $name]} {
    gui::highlight_inst $name 0
  } elseif {[string match u_band.* $name]} {
    gui::highlight_inst $name 1
  } elseif {[string match u_clamp* $name]} {
    gui::highlight_inst $name 2
  } elseif {[string match scan_lockup* $name]} {
    gui::highlight_inst $name 3
  } else {
    gui::highlight_inst $name 4
  }
}

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 700.0}] $::env(PICTURE_PNG)
