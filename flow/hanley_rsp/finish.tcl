# Antenna check, filler cells on the right supply and the final database, netlist and parasitics
set clock_tree_built 1
source flow/common.tcl
source flow/$level/region.tcl
# The routed stage: detailed routing, or the route ECO where the level's build has one
open_stage $::env(ROUTED_STAGE) {slow fast}

set antennas [check_antennas -report_file $reports/antennas.txt]

# Fillers without decap, whose M1 could break spacing to wires that are already routed. Fillers
# in the region's rows go onto VDD_PEER with the rest of the region.
filler_placement $filler_cells
connect_region_supply
check_placement
write_region_counts $reports/region_supply_final.txt
hook finish

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew > $reports/final_skew.txt
foreach corner $corners_loaded {
  report_clock_latency -corner $corner > $reports/final_latency_$corner.txt
}
stage_summary $reports/final.summary.txt
set summary [open $reports/final.summary.txt a]
puts $summary "antenna_violations $antennas"
close $summary

save_stage final

# Netlist of the logic, without taps and fillers
set physical_cells [concat $::env(TAP_CELL) $filler_cells]
write_verilog -remove_cells $physical_cells $build/final.v
