# gatesyn script for one level; make passes the level, files and folders in the environment

set level $env(LEVEL)
set top $env(TOP)
set out $env(SYNTH_DIR)
file mkdir $out

set_thread_count $env(THREADS)

# Libraries
foreach lib $env(LIBS_SS) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}

# Modules that keep their ports and names: the peer region is a power domain of its own, and no logic
# may cross its border
if {[info exists env(KEEP_MODULES)] && $env(KEEP_MODULES) ne ""} {
  set_keep_hierarchy -ports {*}$env(KEEP_MODULES)
}

# Sources; hardened blocks stay instances
read_rtl -top $top {*}$env(RTL_FILES)
if {[info exists env(BLACKBOXES)]} {
  foreach module $env(BLACKBOXES) {
    read_rtl -blackbox $module
  }
}

# Registers keep their names and polarity, so that each flop maps to DFFHQN, pairs with its RTL
# register in the equivalence check and can be swapped for SDFH in layout.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates; layout ties their test enable to scan_en
set_clock_gating -cells $env(CLOCK_GATE_CELL)

read_sdc -read_dir /opt/signoff $env(FUNC_SDC)
# Constraints for synthesis alone, where the level's grade has them
if {[info exists env(SYNTH_SDC)] && $env(SYNTH_SDC) ne ""} {
  read_sdc $env(SYNTH_SDC)
}

# Effort, where the level's grade sets one
set options {}
if {[info exists env(SYNTH_EFFORT)] && $env(SYNTH_EFFORT) ne ""} {
  lappend options -effort $env(SYNTH_EFFORT)
}
synthesize {*}$options -stages $out/stages
write_hints $out/hints

# Results
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat -paths $out/netlist.v

# Cells by threshold and kind
set counts [dict create RVT 0 LVT 0 SLVT 0 other 0 flops 0 clock_gates 0 macros 0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  switch -glob -- $ref {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    default { dict incr counts other }
  }
  if {[string match DFF* $ref]} { dict incr counts flops }
  if {[string match ICG* $ref]} { dict incr counts clock_gates }
}
set cells [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts other]}]
set summary [open $out/cells.txt w]
puts $summary "cells $cells"
dict for {key value} $counts {
  puts $summary "$key $value"
}
puts $summary [format "slvt_pct %.1f" [expr {$cells ? 100.0 * [dict get $counts SLVT] / $cells : 0}]]
close $summary
