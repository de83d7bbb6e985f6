# Flat timing of the top with its four partitions read as netlists, one mode and one corner
set clock_tree_built 1
source flow/common.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out

# The partition must stay a module, so its own timing view is never read
read_libraries [list $corner]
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
foreach partition $partitions {
  if {![get_property $partition is_hierarchical]} {
    error "[get_full_name $partition] is not linked as a module"
  }
}

# Parasitics, then the constraints, which place the port budgets at the mean clock arrival. The top's
# parasitics are read again after them because the output loads of the constraints change the port nets.
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# A case from tests/cases may add constraints, to see the target fail
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  read_sdc $::env(FLAT_CASE)
}
read_spef $::env(TOP_SPEF)

set summary [open $out/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "inputs $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF)"

# Drivers without parasitics. Those whose net has no load (unused port bits, spare adder outputs) have
# nothing extracted, and only the others count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [open $out/unannotated.txt w]
set loaded 0
set drivers 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "can't find the unannotated driver $name"
  }
  incr drivers
  set net [get_nets -of_objects $pin]
  set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  if {$loads > 0} {
    incr loaded
    puts $unannotated "$name loaded"
  } else {
    puts $unannotated "$name unloaded"
  }
}
close $unannotated
puts $summary "unannotated_drivers $drivers"
puts $summary "unannotated_loaded_drivers $loaded"

# Slack over every path
puts $summary [format "clk_l2_period_ps %.1f" [get_property [get_clocks clk_l2] period]]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out/hold.rpt

# Paths across the partition boundary, by the partition pins they pass: slice ports (slc_*), and the
# completion group of starts, done numbers, settings and reset. Clock and scan pins are left out.
set pin_groups [dict create slice "name =~ slc_*" completion "name =~ prm_* || name =~ cfg_* || name == rst_l2_n"]
dict for {group pattern} $pin_groups {
  set pins [get_pins -of_objects $partitions -filter $pattern]
  foreach {side delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -through $pins -group_path_count 10 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      puts $summary "${group}_${side}_wns_ps none"
    } else {
      puts $summary [format "${group}_${side}_wns_ps %.1f" $worst]
    }
    report_checks -path_delay $delay -through $pins -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew capacitance fanout} -digits 1 > $out/crossing_${group}_$side.rpt
  }
}

# Clock arrival at every edge-triggered register and register file clock pin, early and late. The level is
# the partition instance, or top.
proc level_of {name} {
  if {[regexp {^(u_part[0-9]+)/} $name -> partition]} {
    return $partition
  }
  return top
}

set arrivals [open $out/clock_pins.tsv w]
puts $arrivals "pin\tlevel\tkind\tclock\tearly_ps\tlate_ps"
set clock_pin_count 0
foreach clock [all_clocks] {
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set name [get_full_name $pin]
    puts $arrivals [format "%s\t%s\tflop\t%s\t%.2f\t%.2f" $name [level_of $name] [get_name $clock] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    incr clock_pin_count
  }
}
set macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"]
set macro_pin_filter [join [lmap pin $macro_clock_pins {string cat "name == $pin"}] " || "]
set macro_levels [dict create]
foreach pin [get_pins -of_objects $macros -filter $macro_pin_filter] {
  set name [get_full_name $pin]
  dict incr macro_levels [level_of $name]
  foreach clock [get_property $pin clocks] {
    puts $arrivals [format "%s\t%s\tmacro\t%s\t%.2f\t%.2f" $name [level_of $name] [get_name $clock] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    incr clock_pin_count
  }
}
foreach level [concat top [lmap partition $partitions {get_full_name $partition}]] {
  if {![dict exists $macro_levels $level]} {
    error "no register file clock pin found in $level"
  }
}
close $arrivals
puts $summary "clock_pins $clock_pin_count"

# Registers on port paths, and the registers on either side of the partition pins, each found as the
# ends of timing paths
proc clock_name {clock} {
  return [expr {$clock eq "" ? "-" : [get_name $clock]}]
}

proc path_ends {args} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 4 {*}$args] {
    lappend ends [list [get_full_name [get_property $path startpoint]] [clock_name [get_property $path startpoint_clock]] \
      [get_full_name [get_property $path endpoint]] [clock_name [get_property $path endpoint_clock]]]
  }
  return $ends
}

set ends [open $out/path_ends.tsv w]
puts $ends "group\tpartition\tdirection\tstart\tstart_clock\tend\tend_clock"
set data_inputs [all_inputs -no_clocks]
foreach pair [path_ends -from $data_inputs] {
  puts $ends "port\t-\tin\t[join $pair \t]"
}
foreach pair [path_ends -to [all_outputs]] {
  puts $ends "port\t-\tout\t[join $pair \t]"
}
foreach partition $partitions {
  set instance [get_full_name $partition]
  dict for {group pattern} $pin_groups {
    foreach direction {input output} {
      set pins [get_pins -of_objects $partition -filter "direction == $direction && ($pattern)"]
      if {![llength $pins]} {
        error "$instance has no $direction pins in the $group group"
      }
      foreach pair [path_ends -through $pins] {
        puts $ends "$group\t$instance\t[string range $direction 0 end-3]\t[join $pair \t]"
      }
    }
  }
}
close $ends

# Slew at every pin of the clock network: register and register file clock pins, and every pin of the
# buffers, inverters, gates and muxes that carry a clock
set slews [open $out/clock_slews.tsv w]
puts $slews "pin\tlevel\tkind\tslew_ps"
set network_cells [get_cells -hierarchical -filter \
  "ref_name =~ BUF* || ref_name =~ INV* || ref_name =~ ICG* || ref_name =~ *MUX* || ref_name =~ AND* || ref_name =~ OR* || ref_name =~ NAND* || ref_name =~ NOR*"]
set clock_slew_count 0
foreach pin [get_pins -of_objects $network_cells] {
  if {[sta::is_clock $pin]} {
    set name [get_full_name $pin]
    puts $slews [format "%s\t%s\ttree\t%.2f" $name [level_of $name] [get_property $pin slew_max]]
    incr clock_slew_count
  }
}
foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects $macros -filter $macro_pin_filter]] {
  set name [get_full_name $pin]
  puts $slews [format "%s\t%s\tsink\t%.2f" $name [level_of $name] [get_property $pin slew_max]]
  incr clock_slew_count
}
close $slews
puts $summary "clock_network_pins $clock_slew_count"
close $summary
