# Scan chain description of the final database, traced from each scan output back to its scan input
source flow/common.tcl
read_db $build/final.odb
set description $::env(HANDOFF_CHAINS)

# A case from tests/cases may damage the database first, to see the chain check fail
if {[info exists ::env(HANDOFF_CASE)] && $::env(HANDOFF_CASE) ne ""} {
  source $::env(HANDOFF_CASE)
}

set chain_count [expr {[info exists region_chain] ? $region_chain + 1 : $scan_chains}]
set partition_master [expr {[info exists partition_cell] ? $partition_cell : ""}]
set lockup_master [expr {[info exists lockup_cell] ? $lockup_cell : ""}]

# Chains of the partition, from its own description: {chain {flops N inversions N}}
set partition_chains_found [dict create]
if {$partition_master ne ""} {
  set stream [open $::env(HANDOFF_PARTITION_CHAINS)]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^chain ([0-9]+) .* flops ([0-9]+) inversions ([0-9]+) } $line -> chain flops inversions]} {
      dict set partition_chains_found $chain [dict create flops $flops inversions $inversions]
    }
  }
  close $stream
}

# Driver of a net: {port NAME} or {pin ITERM}
proc driver {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [list port [$port getName]]
    }
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [list pin $term]
    }
  }
  error "net [$net getName] has no driver"
}

proc input_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$term getNet]
}

# Clock port behind a clock pin, through the tree's buffers, inverters and clock gates
set clock_of_net [dict create]
proc clock_port {inst pin} {
  set net [input_net $inst $pin]
  set visited {}
  while {![dict exists $::clock_of_net [$net getName]]} {
    lappend visited [$net getName]
    lassign [driver $net] kind source
    if {$kind eq "port"} {
      dict set ::clock_of_net [$net getName] $source
      break
    }
    set cell [$source getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [input_net $cell CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [input_net $cell A]
    } else {
      error "clock of [$inst getName]/$pin passes $master [$cell getName]"
    }
  }
  set port [dict get $::clock_of_net [$net getName]]
  foreach name $visited {
    dict set ::clock_of_net $name $port
  }
  return $port
}

proc centre_um {inst} {
  set box [$inst getBBox]
  return [format "x %.3f y %.3f" [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# One chain, as elements from the scan input: {flop INST} {partition INST CHAIN} {lockup INST}
# {buffer INST} {inverter INST} {gate INST}
proc trace_chain {chain} {
  set output "scan_out\[$chain\]"
  set port [[block] findBTerm $output]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no net on $output"
  }
  set net [$port getNet]
  set elements {}
  set steps 0
  while {1} {
    if {[incr steps] > 1000000} {
      error "chain $chain does not reach a scan input"
    }
    lassign [driver $net] kind source
    if {$kind eq "port"} {
      if {$source ne "scan_in\[$chain\]"} {
        error "chain $chain starts at $source"
      }
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    set pin [[$source getMTerm] getName]
    if {$master eq $::partition_master} {
      if {![regexp {^scan_out\[([0-9]+)\]$} $pin -> inner]} {
        error "chain $chain leaves [$inst getName] from $pin"
      }
      lappend elements [list partition $inst $inner]
      set net [input_net $inst "scan_in\[$inner\]"]
    } elseif {[string match SDFH* $master]} {
      if {$pin ne "QN"} {
        error "chain $chain leaves [$inst getName] from $pin"
      }
      lappend elements [list flop $inst]
      set net [input_net $inst SI]
    } elseif {$master eq $::lockup_master} {
      lappend elements [list lockup $inst]
      set net [input_net $inst D]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend elements [list buffer $inst]
      set net [input_net $inst A]
    } elseif {[string match INV* $master]} {
      lappend elements [list inverter $inst]
      set net [input_net $inst A]
    } elseif {[string match AND2* $master]} {
      lappend elements [list gate $inst]
      set net [input_net $inst A]
    } else {
      error "chain $chain passes $master [$inst getName]"
    }
  }
  return [lreverse $elements]
}

set stream [open $description w]
puts $stream "# $level scan chains, traced on the final database; positions are cell centres in um"
set chained [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set lines {}
  set flops 0
  set inversions 0
  set buffers 0
  set inverters 0
  set latches 0
  set segments 0
  set position 0
  set open_segment ""

  # A segment is a run of the level's own flops on one clock port, buffers and inverters between them
  # included, or one partition chain. Inverters count in the chain's inversions, not the segment's.
  foreach element [concat [trace_chain $chain] {{end {}}}] {
    lassign $element kind inst inner
    if {$kind eq "buffer"} {
      incr buffers
      continue
    }
    if {$kind eq "inverter"} {
      incr inverters
      incr inversions
      continue
    }
    if {$kind eq "flop"} {
      dict set chained [$inst getName] $chain
      set clock [clock_port $inst CLK]
      if {$open_segment ne "" && [dict get $open_segment clock] eq $clock} {
        dict incr open_segment flops
        continue
      }
    }
    if {$open_segment ne ""} {
      set segment_flops [dict get $open_segment flops]
      set where [expr {$partition_master eq "" ? "" : " partition -"}]
      lappend lines "segment $chain [dict get $open_segment position] clock [dict get $open_segment clock]$where flops $segment_flops inversions $segment_flops"
      incr flops $segment_flops
      incr inversions $segment_flops
      set open_segment ""
    }
    switch $kind {
      flop {
        incr segments
        set open_segment [dict create position [incr position] clock $clock flops 1]
      }
      partition {
        if {![dict exists $partition_chains_found $inner]} {
          error "the partition description has no chain $inner"
        }
        set inner_flops [dict get $partition_chains_found $inner flops]
        set inner_inversions [dict get $partition_chains_found $inner inversions]
        incr segments
        lappend lines "segment $chain [incr position] clock [clock_port $inst clk_l2] partition [$inst getName] partition_chain $inner flops $inner_flops inversions $inner_inversions"
        incr flops $inner_flops
        incr inversions $inner_inversions
      }
      lockup {
        incr latches
        lappend lines "lockup $chain [incr position] [$inst getName] [[$inst getMaster] getName] clock [clock_port $inst CLK] [centre_um $inst]"
      }
      gate {
        lassign [driver [input_net $inst B]] enable_kind enable
        set enable [expr {$enable_kind eq "port" ? $enable : "[[$enable getInst] getName]/[[$enable getMTerm] getName]"}]
        lappend lines "gate $chain [incr position] [$inst getName] [[$inst getMaster] getName] input A enable $enable [centre_um $inst]"
      }
    }
  }
  set parity [expr {$inversions % 2 ? "odd" : "even"}]
  puts $stream "chain $chain in scan_in\[$chain\] out scan_out\[$chain\] flops $flops inversions $inversions parity $parity segments $segments lockup_latches $latches buffers $buffers inverters $inverters"
  foreach line $lines {
    puts $stream $line
  }
}

# Flops off the chains. Spare flops (spare_<cluster>_<n>, under the region's instance too) are plain
# flops with their clock tied low and stand outside every chain; any other flop must be on one.
set spare_pattern {^(.*\.)?spare_[0-9]+_[0-9]+$}
set spare_flops 0
set spares_chained 0
set other_flops 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match DFFHQN* $master]} continue
  set spare [regexp $spare_pattern [$inst getName]]
  set on_chain [dict exists $chained [$inst getName]]
  if {$spare && $on_chain} {
    incr spares_chained
  } elseif {$spare} {
    incr spare_flops
  } elseif {!$on_chain} {
    incr other_flops
  }
}
puts $stream "off_chains spare_flops $spare_flops names spare_<cluster>_<n> spares_on_chains $spares_chained other_flops $other_flops"
close $stream
