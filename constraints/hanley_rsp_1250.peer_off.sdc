# hanley_rsp, 1.25 GHz grade (clk_l2 at 800 ps), functional mode with the peer region off (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_l2 -period 800 [get_ports clk_l2]
create_clock -name clk_fab -period 2000 [get_ports clk_fab]
set_clock_uncertainty -setup 27 [get_clocks {clk_l2 clk_fab}]
set_clock_uncertainty -hold 8 [get_clocks {clk_l2 clk_fab}]

# Scan is off in functional mode
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# The power controller has enabled the clamps: the pass input of every clamp gate is low, so each
# signal leaving the region is held at 0.
set clamp_pass [get_pins -hierarchical {u_clamp_*g_bit*u_and/B}]
set_case_analysis 0 $clamp_pass
# The power controller has closed the region's clock gate, so the region's flops hold still.
set region_gate [get_pins -hierarchical {u_peer_clock_gate*u_icg/ENA}]
set_case_analysis 0 $region_gate

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files have a typical view only, so they take 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# The kit's slew limits stop at cell pins, so the output ports get one of their own
set_max_transition 100 [all_outputs]

set l2 [at_mean_arrival clk_l2]
set fabric [at_mean_arrival clk_fab]

proc port_delays {clock max inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $max $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $max $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

# L2 slices
port_delays $l2 360 [get_ports {slc_dirty_valid* slc_dirty_event* slc_flush_ready* slc_wbc_valid* slc_wbc_data*}] \
  [get_ports {slc_dirty_ready* slc_flush_valid* slc_flush_req* slc_wbc_ready*}]

# SM fabric sync port
port_delays $l2 450 [get_ports {sync_req_valid sync_req_data* sync_rsp_ready}] \
  [get_ports {sync_req_ready sync_rsp_valid sync_rsp_data*}]

# Die-to-die adapter: 30% of the period while the region is off
port_delays $l2 240 [get_ports {peer_tx_credit peer_rx_valid peer_rx_flit*}] \
  [get_ports {peer_tx_valid peer_tx_flit* peer_rx_credit peer_link_en}]

# AHB-Lite on the fabric clock
port_delays $fabric 1000 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}] \
  [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# Scan and the regulator request: 30% of the period. Chain 17 begins with the fabric flops, so its
# scan input counts on clk_fab.
set l2_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[18]}]
port_delays $l2 240 $l2_scan_inputs [get_ports {scan_out* pwr_peer_req}]
port_delays $fabric 600 [get_ports {scan_in[17]}] {}

# Asynchronous inputs: the resets enter reset synchronizers and pwr_peer_ack a two-flop synchronizer,
# so each is bounded by one L2 period and has no hold check.
set asynchronous [get_ports {rst_l2_n rst_fab_n pwr_peer_ack}]
set_max_delay -ignore_clock_latency 800 -from $asynchronous
set_false_path -hold -from $asynchronous

# The register bridge crosses between the clocks by toggles through two-flop synchronizers, with the
# request and the answer held until the toggle is seen, so each direction is bounded by one L2 period.
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk_fab] -to [get_clocks clk_l2]
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk_l2] -to [get_clocks clk_fab]
# Hold has no meaning between asynchronous clocks; the bound above stays
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_l2]
# Hold has no meaning between asynchronous clocks; the bound above stays
set_false_path -hold -from [get_clocks clk_l2] -to [get_clocks clk_fab]
