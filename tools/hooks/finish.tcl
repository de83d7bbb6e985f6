# After fill: the router's own check of the rules over the finished rows
detailed_route -check_only -output_drc $reports/final_check.rpt
set check [open $reports/final_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $check]]
close $check
set hook_summary [open $reports/final_check.txt w]
puts $hook_summary "router_violations $violations"
close $hook_summary
