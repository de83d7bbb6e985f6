# Clock latency of every reference pin in a mode's written constraints at the slow, typical and fast
# corner, stated in the first line of each corner's file
source flow/common.tcl
set mode $::env(HANDOFF_MODE)
set files $::env(HANDOFF_SDCS)

set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $build/final.odb

# The reference pins of each file, by clock
set references [dict create]
set contents [dict create]
foreach file $files {
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  dict set contents $file $lines
  foreach line $lines {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
        $line -> direction clock pin]} {
      dict set references $file $clock $pin 1
    }
  }
  if {![dict exists $references $file]} {
    error "no port delay in $file has a reference pin; the clock tree is missing or the constraints changed"
  }
}

# The clock network as the mode sets it: the first file's clocks, case analysis, drive and derates
read_spef $build/final.spef
read_sdc [lindex $files 0]
read_spef $build/final.spef

foreach file $files {
  set statements {}
  dict for {clock pins} [dict get $references $file] {
    if {[dict size $pins] != 1} {
      error "clock $clock has [dict size $pins] reference pins in $file"
    }
    set pin [lindex [dict keys $pins] 0]
    set figures {}
    foreach corner $corners {
      with_output_to_variable text {report_arrival -scene $corner -digits 1 [get_pins $pin]}
      if {![regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
        error "no rising arrival of $clock at $pin in the $corner corner"
      }
      lappend figures "$corner $early/$late"
    }
    lappend statements "$clock [join $figures {, }]"
    puts "reference [file tail $file] $clock $pin [join $figures {, }]"
  }

  set source constraints/$level.$mode.sdc
  foreach pair $::env(HANDOFF_SOURCE_NAMES) {
    lassign [split $pair =] name path
    if {$name eq "$level.$mode"} {
      set source $path
    }
  }
  set target [open $file w]
  puts $target "# Port delays count from the clock arrival at each -reference_pin, whose latency in ps (early/late) is [join $statements {; }]"
  puts $target "# $level, mode $mode, [lindex [split [file rootname [file tail $file]] .] end] corner: written from $source on the final layout and parasitics (ps, fF)"
  puts $target "set_units -time ps -capacitance fF"
  puts -nonewline $target [join [dict get $contents $file] "\n"]
  close $target
}
