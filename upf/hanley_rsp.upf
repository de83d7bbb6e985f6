# Hanley-RSP power intent: VDD always on, VDD_PEER for the peer region u_peer, switched off the die
upf_version 2.1
set_scope /hanley_rsp

# Supplies
create_supply_port VDD -direction in
create_supply_port VDD_PEER -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_PEER
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_PEER -ports VDD_PEER
connect_supply_net VSS -ports VSS

create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_PEER -function {power VDD_PEER} -function {ground VSS}

# The package regulator removes VDD_PEER when the chiplet ships alone or its links sleep. There is
# no power switch on the die, so the rail is a supply port with an off state.
add_port_state VDD -state {ON 0.7}
add_port_state VDD_PEER -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}

# Domains: everything is always on but the peer region, which holds the broadcast engine, the two
# peer queues with their four register files, and the flit staging
create_power_domain TOP -include_scope -supply {primary SS_AON}
create_power_domain PEER -elements {u_peer} -supply {primary SS_PEER}

# The power controller u_pwr, the region's clock gate u_peer_clock_gate and the clamps all stay in
# TOP. The region's reset (region_rst_n) comes from u_pwr, which holds it low while the rail is off
# and for 16 cycles after the rail returns, so the region never leaves reset with its rail down.
add_power_state PEER \
  -state RUN {-supply_expr {SS_PEER.power == `{FULL_ON, 0.7}} -logic_expr {clamp_en == 0 && region_rst_n == 1}} \
  -state OFF {-supply_expr {SS_PEER.power == `{OFF}} -logic_expr {clamp_en == 1 && region_rst_n == 0 && region_clk_en == 0}}
add_power_state TOP \
  -state RUN {-supply_expr {SS_AON.power == `{FULL_ON, 0.7}}}

# Isolation. Every signal that leaves the region passes an AND gate of rsp_iso_clamp in the parent,
# already in the RTL: u_clamp_port for the peer flits and credits at the notch, u_clamp_core for the
# region's answers to the collector. clamp_en comes from u_pwr on the always-on side and holds every
# output of the region at 0. The region's inputs need none, since VDD stays on. Layout adds one more
# gate of the same kind, u_clamp_scan, on the output of the region's scan chain.
set clamp_gates {}
foreach clamp {u_clamp_port u_clamp_core} {
  foreach gate [find_objects $clamp -pattern u_and -object_type inst -transitive TRUE] {
    lappend clamp_gates [list $gate A]
  }
}
set_isolation ISO_PEER -domain PEER -applies_to outputs -clamp_value 0 \
  -isolation_signal clamp_en -isolation_sense high \
  -isolation_supply_set SS_AON -location parent -instance $clamp_gates

# Both domains run at the same voltage
set_level_shifter LS_PEER -domain PEER -applies_to both -no_shift
