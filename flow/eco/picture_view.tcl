# View settings for the ECO pictures, run inside the viewer

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Regions" visible true

# Spares of the peer region, always-on spares, the interlock's cells and the partitions
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match u_peer.spare_* $name]} {
    gui::highlight_inst $name 1
  } elseif {[string match spare_* $name]} {
    gui::highlight_inst $name 0
  } elseif {[string match u_regs.chiplet_id_* $name]} {
    gui::highlight_inst $name 3
  } elseif {[[$inst getMaster] isBlock]} {
    gui::highlight_inst $name 7
  }
}

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / $::env(PICTURE_ROWS)}] $::env(PICTURE_PNG)
