# hanley_rsp layout settings

# Outline: W is set by the partition row, rounded up to two rows so that the notch corner
# (W, W/2) falls on a row boundary and on the site grid
set partition_cell rsp_partition
set partition_count 4
set partition_south 4.0
set channel_width 10.0
set side_margin 4.0
set outline_step 0.54
set core_margin 1.08
set site_width 0.054
set row_height 0.27

# Partitions sit on the M4 and M5 track pitch so that their pins land on the top's tracks
set partition_grid 0.048
set partition_halo 2.0
set row_halo 0.5

# Band of top rows between the partition row and y = W/2, and the port clamps beside the notch
set band_instance u_band
set port_clamp_instance u_clamp_port
set core_clamp_instance u_clamp_core
set band_fanout_limit 16

# Peer region and its voltage domain
set region_instance u_peer
set region_domain PEER
set region_supply VDD_PEER
set region_gate_instance u_peer_clock_gate
set notch_clearance 6.0
set domain_gap 1.08
# The domain reaches this far past its outer rows, so that its straps cover the outer rails and
# the vias on them are kept
set domain_overhang 0.7

# Bumps on a grid anchored at the notch corner, VDD and VSS alternating. The region spans
# region_sites pitches of that grid and reaches site_margin beyond its outermost sites.
set bump_pitch 50.0
set bump_pad 16.0
set region_sites 2
set site_margin 6.0
set site_margin_min 5.0
set region_supply_sites_min 2

# Queue macros: pin side channel, and the gap between macros of one column
set queue_cell fakeregfile_128x64
# The channels are twice what the pins need: the register files then stand 10 um and 20 um nearer
# the region's two VDD_PEER bumps, which lie west of them, and the drop at the files falls with that
# distance
set queue_channel 20.0
set queue_gap 2.0
set macro_halo 2.0

# Pins
set slice_pin_layer M5
set edge_pin_layer M4
set notch_pin_layer_west M4
set notch_pin_layer_south M5
set notch_pin_keepout 0.2
set pin_pitch_tracks 2

# Power grid
set tap_distance 25
set rail_width 0.018
set m5_strap {0.12 0.072 5.4}
set m6_strap {0.288 0.096 5.4}
set m7_strap {0.544 2.0 10.8}
set partition_grid_halo 0.1

# The peer region has two VDD_PEER bumps for 35 mW, most of it in the four queue register files at
# its east edge, far from both. Its rows are sparse, so its straps below M8 are four times as dense
# as the core's (4.3% of drop at a queue register file with the core's pitches, 2.3% with twice).
set region_m5_strap {0.12 0.072 1.35}
set region_m6_strap {0.288 0.096 1.35}
set region_m7_strap {0.544 0.8 2.7}
# M8 and M9 carry the bumps' current sideways. Each is about 0.4 ohm a square, so the rails need
# width rather than thickness: a VDD and VSS pair of 1.5 um straps every 5 um, at the 1.0 um spacing
# that lines over 1 um wide need, so that every rail covers 30% of both layers. The pitch divides
# the bump grid's half pitch, so every bump line sees the same pattern, and a pair fits the 4.25 um
# channel between the region and the notch. The first top sign-off run, at 1.6 um every 25 um,
# read 8.5% of drop on VDD and 8.9% on VSS.
set m8_strap {1.5 1.0 5.0}
set m9_strap {1.5 1.0 5.0}

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Scan: chains 0 to 15 run through the partitions, 16 and 17 hold the always-on flops, 18 the region's
set partition_chains 16
set always_on_chains {16 17}
set region_chain 18
set lockup_cell DLLx1_ASAP7_75t_R
set synchronizer_first_stage {*_sync.stage1*}

# Placement and repair
set placement_density 0.60
set max_wire_length 180

# Port buffers; scan_en is held by case analysis and needs its own placed by hand
set case_ports {scan_en}
set port_buffer BUFx4_ASAP7_75t_R

# Clock trees, estimated and routed on M5 and up. The partitions' clock pins are sinks with the
# insertion delay of their views, so the tree reaches them that much ahead of the top's flops.
set clock_wire_layer M5
set min_clock_layer M4
set macro_clock_pins {rclk wclk}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# The partitions' clock root stands in the band above the channel between partitions 1 and 2. Its
# pins are aimed at the top's register mean less the partitions' own insertion delay, which the stage
# reads from the partition's build (clock_insertion.txt).
set partition_clock_root_offset 2.0
set partition_clock_root_cells {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set ram_clock_buffer BUFx12f_ASAP7_75t_L
set ram_clock_levels 3
set clock_max_slew 40
set clock_gate_slew 40
set clock_gate_buffer BUFx8_ASAP7_75t_L
set clock_gate_group 6
set gate_sinks_unbuffered 2
set gate_output_buffer BUFx4_ASAP7_75t_L
set clock_max_skew 30
set clock_cluster_size 20
set clock_cluster_diameter 30

# Repair after the tree. Slice ports go straight into the partitions with no delay of their own, so
# hold at those pins rests on how well the tree matches the partitions' insertion delay. Extracted
# wires left the tree about 60 ps shorter than its estimate, so hold is repaired with a margin of 20 ps.
set setup_margin 0
set hold_margin 20

# In the region-off state the collector's paths behind the clamps lost 45 ps from the global-route
# estimate to extracted wires (flat timing, peer_off at SS: -19.1 ps), so that state is repaired with
# a margin
set region_off_setup_margin 40

# Global routing capacity kept back on each layer
set routing_adjustments {M2-M7 0.25}

# Detailed routing stops after this many seconds, with whatever violations are left
set route_time_limit 2400

# Fill, the decap cells first, as in the platform's own flow. The top's rows are mostly empty, and
# fillers alone would take over two million instances.
set filler_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
