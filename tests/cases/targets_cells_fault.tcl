# Cell count fault: every third standard cell of the partition removed, do-not-touch spares aside
set block [ord::get_db_block]
if {[$block getName] eq "rsp_partition"} {
  set index 0
  foreach inst [$block getInsts] {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} continue
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch]} continue
    if {[incr index] % 3 == 0} {
      odb::dbInst_destroy $inst
    }
  }
}
