# Timing profile at one mode and one corner: the partition alone, the top with the partition's timing
# view, or both levels flat
set clock_tree_built 1
source flow/common.tcl
set scope $::env(PROFILE_SCOPE)
set mode $::env(PROFILE_MODE)
set corner $::env(PROFILE_CORNER)
set out $::env(PROFILE_OUT)
file mkdir $out

# Netlists and parasitics. Flat, the partition's own timing view must not be among the libraries,
# or it would hide the netlist.
read_libraries [list $corner]
if {$scope eq "top"} {
  read_liberty -corner $corner $::env(PARTITION_VIEW)
  read_verilog $::env(TOP_NETLIST)
  link_design hanley_rsp
  read_spef $::env(TOP_SPEF)
} elseif {$scope eq "flat"} {
  if {[llength [get_lib_cells -quiet */rsp_partition]]} {
    error "the partition's timing view is among the libraries and would hide its netlist"
  }
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(PARTITION_NETLIST)
  link_design -hier hanley_rsp
  set partitions [get_cells u_part*]
  if {[llength $partitions] != $partition_count} {
    error "found [llength $partitions] partition instances, expected $partition_count"
  }
  read_spef $::env(TOP_SPEF)
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
  }
} else {
  read_verilog $::env(PARTITION_NETLIST)
  link_design rsp_partition
  read_spef $::env(PARTITION_SPEF)
}

# The constraints place the port budgets at the mean clock arrival. The top's parasitics are read
# again after them because the output loads of the constraints change the port nets.
read_sdc $::env(PROFILE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(PROFILE_CASE)] && $::env(PROFILE_CASE) ne ""} {
  read_sdc $::env(PROFILE_CASE)
}
if {$scope ne "partition"} {
  read_spef $::env(TOP_SPEF)
}

# Endpoints that failed setup in an earlier run of this session. They are found before the summary is
# written, so that a session with a bad list leaves no summary behind.
set followed {}
if {[info exists ::env(PROFILE_FOLLOW)] && $::env(PROFILE_FOLLOW) ne ""} {
  set session ${scope}_${mode}_${corner}
  set list [open $::env(PROFILE_FOLLOW)]
  set number 0
  while {[gets $list line] >= 0} {
    incr number
    set entry [split $line \t]
    if {[llength $entry] != 10} {
      error "cannot read line $number of $::env(PROFILE_FOLLOW)"
    }
    if {[lindex $entry 0] ne $session} {
      continue
    }
    set name [lindex $entry 3]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
      error "followed endpoint $name not found"
    }
    lappend followed $pin
  }
  close $list
}

# Slack over every path
set summary [open $out/summary.txt w]
puts $summary "level [expr {$scope eq "partition" ? "rsp_partition" : "hanley_rsp"}]"
puts $summary "scope $scope"
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "constraints $::env(PROFILE_SDC)"
puts $summary [format "clk_l2_period_ps %.1f" [get_property [get_clocks clk_l2] period]]
puts $summary [format "setup_wns_ps %.2f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.2f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.2f" [worst_slack -min]]
puts $summary [format "hold_tns_ps %.2f" [total_negative_slack -min]]
close $summary

# Worst path to every failing endpoint, with input pins, so that each wire shows as its own step
set fields {-fields {input_pins slew capacitance fanout} -digits 2 -format full}
set every {-group_path_count 1000000 -endpoint_path_count 1}
report_checks -path_delay max -slack_max 0 {*}$every {*}$fields > $out/setup_failing.rpt
report_checks -path_delay min -slack_max 0 {*}$every {*}$fields > $out/hold_failing.rpt

# Paths that the grade's plan names, reported whether they fail or not: the walker's candidate clear,
# the collector, and the slice flush-ready inputs
set focus [dict create]
if {$scope ne "top"} {
  set candidates [get_cells -hierarchical -quiet -filter "name =~ *u_walker.candidates*"]
  if {![llength $candidates]} {
    error "no walker candidate flops found"
  }
  dict set focus walker_candidates [list -to [get_pins -of_objects $candidates -filter "name == D"]]
}
if {$scope ne "partition"} {
  set collector [get_cells -quiet -filter "name =~ u_collector.*"]
  if {![llength $collector]} {
    error "no collector flops found"
  }
  dict set focus collector_in [list -to [get_pins -of_objects $collector -filter "name == D"]]
  dict set focus collector_out [list -from [get_pins -of_objects $collector -filter "name == CLK"]]
  set partitions [get_cells u_part*]
  dict set focus flush_ready [list -through [get_pins -of_objects $partitions -filter "name =~ slc_flush_ready*"]]
} else {
  dict set focus flush_ready [list -from [get_ports slc_flush_ready*]]
}
dict for {name selection} $focus {
  report_checks -path_delay max {*}$selection -group_path_count 3 -endpoint_path_count 1 {*}$fields \
    > $out/focus_$name.rpt
}

# Worst path to each followed endpoint
if {[llength $followed]} {
  report_checks -path_delay max -to $followed {*}$every {*}$fields > $out/setup_followed.rpt
}
