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

# Routing
set min_routing_layer M2
set max_routing_layer M6

# Scan
set scan_chains 16

# Placement
set placement_density 0.66
