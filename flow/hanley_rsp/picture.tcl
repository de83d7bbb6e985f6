# Placement picture of the top from its DEF, the region, band and clamp cells in colours of their own
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
gui::show "source flow/hanley_rsp/picture_view.tcl" false
