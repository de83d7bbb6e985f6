# View settings for the placement picture, run inside the viewer

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true

# Highlight groups 0 to 7 follow the slice index in the instance name
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {slice[^0-9]*([0-9]+)} [$inst getName] -> slice] && $slice < 8} {
    gui::highlight_inst [$inst getName] $slice
  }
}

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 400.0}] $::env(PICTURE_PNG)
