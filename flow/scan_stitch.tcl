# Scan stitching by location: each chain runs through its flops in the order given

proc port_net {name} {
  set port [[block] findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName].$pin.scan"]
    $term connect $net
  }
  return $net
}

# The scan output port was tied low in the RTL; its tie cell or buffer goes once nothing else reads it
proc free_output_port {name} {
  set port [[block] findBTerm $name]
  set net [$port getNet]
  $port disconnect
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} return
  }
  foreach term [$net getITerms] {
    odb::dbInst_destroy [$term getInst]
  }
  odb::dbNet_destroy $net
}

proc stitch_chain {flops input output} {
  set previous [port_net $input]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
  }
  free_output_port $output
  [[block] findBTerm $output] connect $previous
}

proc scan_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Drivers that lost every load to the stitching
proc remove_unloaded_ties {} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [[block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} continue
      set loaded 0
      foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          set loaded 1
        }
      }
      if {!$loaded} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
}
