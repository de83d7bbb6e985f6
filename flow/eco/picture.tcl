# Picture of an ECO layout from its DEF, with the spare cells and the change's cells marked
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
gui::show "source flow/eco/picture_view.tcl" false
