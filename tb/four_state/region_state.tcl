# Forces that make the peer region unknown while its rail is off, written from its RTL

set files $::env(REGION_FILES)
set path $::env(REGION_PATH)
set output $::env(REGION_STATE)
set work [file rootname $output]

yosys read_slang {*}$files --top rsp_peer_region
yosys hierarchy -top rsp_peer_region
yosys proc
yosys memory_collect
yosys dump -o $work.cells.il t:\$*dff* t:\$dlatch* t:\$mem*
yosys select -write $work.outputs.txt rsp_peer_region/o:*

# Flops by the variable they drive, and memories with their size
set flops {}
set memories {}
set dump [open $work.cells.il]
set cell ""
foreach line [split [read $dump] "\n"] {
  if {[regexp {^\s*cell (\S+) } $line -> type]} {
    set cell $type
    set memory ""
    set size 0
  } elseif {[regexp {parameter \\MEMID "\\\\(.*)"} $line -> name]} {
    set memory $name
  } elseif {[regexp {parameter \\SIZE (\d+)} $line -> size_value]} {
    set size $size_value
  } elseif {[regexp {^\s*end\s*$} $line] && $cell ne "" && [string match {$mem*} $cell]} {
    dict set memories $memory $size
    set cell ""
  } elseif {[regexp {^\s*connect \\Q (.*)$} $line -> signal]} {
    foreach token [regexp -all -inline {\\\S+} $signal] {
      set name [string range $token 1 end]
      if {[string first {$} $name] >= 0} {
        error "flop output $name has no name that a bench can force"
      }
      if {$name ni $flops} {
        lappend flops $name
      }
    }
  }
}
close $dump

set outputs {}
set list [open $work.outputs.txt]
foreach line [split [read $list] "\n"] {
  if {[regexp {^rsp_peer_region/(\S+)$} $line -> name]} {
    lappend outputs $name
  }
}
close $list

if {[llength $flops] == 0 || [llength $outputs] == 0} {
  error "no flops or no outputs found in the region"
}

# Small memories are flop arrays and are forced word by word. The register files' arrays are too
# large to force, so their words are overwritten with unknowns instead.
set forced [concat $outputs $flops]
set overwritten {}
dict for {memory size} $memories {
  if {[string match {*.u_mem.mem} $memory]} {
    lappend overwritten [list $memory $size]
  } else {
    for {set word 0} {$word < $size} {incr word} {
      lappend forced "$memory\[$word\]"
    }
  }
}

set out [open $output w]
puts $out "// Written by tb/four_state/region_state.tcl: [llength $outputs] outputs, [llength $flops] flop variables, [dict size $memories] memories"
puts $out "task automatic region_state_unknown();"
foreach name $forced {
  puts $out "  force $path.$name = 'x;"
}
puts $out "endtask"
puts $out ""
puts $out "task automatic region_state_release();"
foreach name $forced {
  puts $out "  release $path.$name;"
}
puts $out "endtask"
puts $out ""
puts $out "task automatic region_memories_unknown();"
foreach entry $overwritten {
  lassign $entry memory size
  puts $out "  for (int word = 0; word < $size; word++)"
  puts $out "    $path.$memory\[word\] = 'x;"
}
puts $out "endtask"
puts $out ""
puts $out "localparam int REGION_FORCED = [llength $forced];"
puts $out "localparam int REGION_MEMORIES = [llength $overwritten];"
close $out
