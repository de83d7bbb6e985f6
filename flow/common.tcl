# Shared by every layout stage

set level $::env(LEVEL)
set build $::env(LEVEL_BUILD)
set reports $build/reports
file mkdir $reports
source flow/$level/settings.tcl

set_thread_count $::env(THREADS)

# Views of the slow corner; the database carries the LEFs after the first stage
proc read_libraries {} {
  foreach lib $::env(LIBS_SS) {
    read_liberty $lib
  }
}

proc read_timing {} {
  read_sdc constraints/$::level.func.sdc
  source $::env(WIRE_RC_TCL)
  set_dont_use $::env(DONT_USE)
}

proc open_stage {name} {
  read_libraries
  read_db $::build/$name.odb
  read_timing
}

# Checkpoint: the database for the next stage, a DEF for other tools
proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}
