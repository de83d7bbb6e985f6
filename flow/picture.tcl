# Placement picture of a level from its DEF, one colour per slice
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
gui::show "source flow/picture_view.tcl" false
