# Threshold fault: half of the partition's standard cells swapped to their SLVT twins. Spare cells
# are marked do-not-touch and are left as they are.
set block [ord::get_db_block]
if {[$block getName] eq "rsp_partition"} {
  set db [ord::get_db]
  set index 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base] || [$inst isDoNotTouch]} continue
    if {[incr index] % 2} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && $twin ne ""} {
      $inst swapMaster $twin
    }
  }
}
