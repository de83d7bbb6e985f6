# Worst setup and hold slack at every data port, one mode and one corner, under the source
# constraints or under a written copy
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_SLACK)
set written [expr {$::env(HANDOFF_READ) eq "written"}]
set_thread_count $::env(THREADS)

define_corners $corner
foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
  read_liberty -corner $corner $lib
}
read_db $::env(LEVEL_BUILD)/final.odb
read_spef $::env(LEVEL_BUILD)/final.spef

# A written copy must stand alone: any source command fails, and each command is run on its own so
# that a line the timer can't take is named
if {$written} {
  rename source refused_source
  proc source {args} {
    error "the written constraints source [join $args]"
  }
  set stream [open $sdc]
  set lines [split [read $stream] "\n"]
  close $stream
  set command ""
  set first 0
  set unparsed 0
  set number 0
  puts "constraints begin $sdc"
  foreach line $lines {
    incr number
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} continue
    if {$command eq ""} {
      set first $number
    }
    append command $line "\n"
    if {![info complete $command]} continue
    if {[catch {uplevel #0 $command} message]} {
      puts "unparsed line $first: [string range [string trim $command] 0 160]: $message"
      incr unparsed
    }
    set command ""
  }
  if {$command ne ""} {
    puts "unparsed line $first: incomplete command at the end of the file"
    incr unparsed
  }
  puts "constraints end $sdc"
  if {$unparsed} {
    error "$unparsed unparsed lines in $sdc"
  }
  if {[info commands at_mean_arrival] ne ""} {
    error "at_mean_arrival is defined after reading $sdc"
  }
} else {
  set clock_tree_built 1
  puts "constraints begin $sdc"
  read_sdc $sdc
  puts "constraints end $sdc"
}
set_propagated_clock [all_clocks]
read_spef $::env(LEVEL_BUILD)/final.spef

set report [open $out w]
puts $report "port\tdirection\tsetup_ps\thold_ps"
set ports [concat [all_inputs -no_clocks] [all_outputs]]
foreach port $ports {
  puts $report [join [list [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]] "\t"]
}
puts $report "ports [llength $ports]"
close $report
