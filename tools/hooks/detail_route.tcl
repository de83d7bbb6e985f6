# After detailed routing: opens and dead ends by metal alone, then the router's own check of the rules
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $reports/route_check.rpt
set check [open $reports/route_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $check]]
close $check
set hook_summary [open $reports/route_check.txt w]
puts $hook_summary "wiring_faults $wiring_faults"
puts $hook_summary "router_violations $violations"
close $hook_summary
