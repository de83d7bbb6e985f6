# Damage for the top's region supply check: the first region flop back on VDD, the first flop of the
# power controller on VDD_PEER
proc first_flop {prefix} {
  foreach inst [[block] getInsts] {
    if {[string match $prefix.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no flop under $prefix"
}

foreach {prefix net} {u_peer VDD u_pwr VDD_PEER} {
  set term [[first_flop $prefix] findITerm VDD]
  $term disconnect
  $term connect [[block] findNet $net]
}
