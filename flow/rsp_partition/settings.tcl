# rsp_partition layout settings

# Floorplan
set slice_columns 8
set target_utilization 0.62
# Clock tree, hold buffers and repair after placement, as a share of the scan netlist's cell area
set layout_growth 0.10
set tap_share 0.015
# Height over width; the first estimate of 144 by 130 um leaves the top a band above the partition row
set core_aspect 0.9
set core_margin_sites 20
set core_margin_rows 4

# Register files
set macro_cell fakeregfile_64x64
set macro_halo 2.0

# Pins
set slice_pin_layer M5
set control_pin_layer M5
set scan_pin_layer M4
set slice_pin_pitch_tracks 4
set control_pin_pitch_tracks 4

# Power grid
set tap_distance 25
set pin_supply_layer M6

# The abstract gives each M6 supply strap as pieces about 20 um long. The top's drop analysis takes a
# block's current at the centre of each pin shape, so whole straps put all of a partition's 112 mA
# into one column at its middle (24 mV of drop there), where the cells draw it all along the straps.
set supply_pin_piece 20.0
set supply_pin_gap 0.2

# Routing
set min_routing_layer M2
set max_routing_layer M6

# Scan
set scan_chains 16

# Placement
set placement_density 0.66

# Port buffers; scan_en is held by case analysis and needs its own placed by hand
set case_ports {scan_en}
set port_buffer BUFx4_ASAP7_75t_R

# Clock tree for the slow corner: wires estimated on M5, trunks routed on M4 to M6
set clock_wire_layer M5
set min_clock_layer M4
set macro_clock_pins {rclk wclk}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set ram_clock_buffer BUFx12f_ASAP7_75t_L
set ram_clock_levels 3
set clock_max_slew 45
set clock_max_skew 25
set clock_cluster_size 20
set clock_cluster_diameter 30

# Repair after the tree; the hold margin is kept for the top's flat timing
set setup_margin 0
set hold_margin 5

# Global routing capacity kept back on each layer
set routing_adjustments {M2-M6 0.25}

# Detailed routing stops after this many seconds, with whatever violations are left
set route_time_limit 2400

# Fill
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
