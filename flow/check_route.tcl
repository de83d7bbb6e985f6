# Routed level against its own flow reports: no router violation, wiring fault or negative slack
# unless signoff/pending lists it. Usage: tclsh flow/check_route.tcl LEVEL [REPORTS_FOLDER]

set level [lindex $argv 0]
set reports [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/$level/reports"}]

proc read_figures {path} {
  if {![file exists $path]} {
    puts "FAIL missing report $path"
    exit 1
  }
  set figures [dict create]
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] < 2 || ![string is double -strict [lindex $line end]]} {
      puts "FAIL unparsed line in $path: $line"
      exit 1
    }
    dict set figures [lindex $line 0] [lindex $line end]
  }
  close $channel
  return $figures
}

# Pending rows of this level
set pending {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] "\n"] {
    set key [lindex [string trim $line] 0]
    if {[string match "$level:*" $key]} {
      lappend pending $key
    }
  }
  close $channel
}

proc listed {check} {
  foreach key $::pending {
    if {[string match "$::level:$check*" $key]} {
      return 1
    }
  }
  return 0
}

set final [read_figures $reports/final.summary.txt]
set route [read_figures $reports/route_check.txt]
set failures 0

# Each figure, the sign-off check that would list it, and its bound
set rules {
  slow_setup_wns_ps slack min 0
  fast_hold_wns_ps slack min 0
  slow_hold_wns_ps slack min 0
  router_violations routing max 0
  wiring_faults routing max 0
  antenna_violations antenna max 0
}
foreach {name check kind bound} $rules {
  if {[dict exists $final $name]} {
    set value [dict get $final $name]
  } elseif {[dict exists $route $name]} {
    set value [dict get $route $name]
  } else {
    puts "FAIL $level: $name is in no report"
    incr failures
    continue
  }
  set bad [expr {$kind eq "min" ? $value < $bound : $value > $bound}]
  if {!$bad} {
    puts "pass $level: $name $value"
  } elseif {[listed $check]} {
    puts "open $level: $name $value (listed in signoff/pending under $check)"
  } else {
    puts "FAIL $level: $name $value"
    incr failures
  }
}

exit [expr {$failures ? 1 : 0}]
