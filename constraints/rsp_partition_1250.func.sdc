# rsp_partition, 1.25 GHz grade (clk_l2 at 800 ps), functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk_l2 -period 800 [get_ports clk_l2]
set_clock_uncertainty -setup 27 [get_clocks clk_l2]
set_clock_uncertainty -hold 8 [get_clocks clk_l2]

# Scan is off in functional mode
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files have a typical view only, so they take 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk_l2]

# L2 slices: the top's 360 ps plus its port buffer and route to the partition pin
set slice_inputs [get_ports {slc_dirty_valid* slc_dirty_event* slc_flush_ready* slc_wbc_valid* slc_wbc_data*}]
set slice_outputs [get_ports {slc_dirty_ready* slc_flush_valid* slc_flush_req* slc_wbc_ready*}]
set_input_delay {*}$outside -max 420 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max 420 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

# Promotion starts, reset and pre-cleaning, launched by band flops of the top: band flop 110 ps, route
# 60 ps and 40 ps of skew (5% of 800 ps)
set band_inputs [get_ports {prm_start_valid prm_start_num* prm_start_inval cfg_preclean_en cfg_preclean_limit* rst_l2_n}]
set_input_delay {*}$outside -max 210 $band_inputs
set_input_delay {*}$outside -min 0 $band_inputs

# Done number, captured by a band flop of the top: route 60 ps, setup 40 ps and 40 ps of skew
set band_outputs [get_ports {prm_done_num*}]
set_output_delay {*}$outside -max 140 $band_outputs
set_output_delay {*}$outside -min 0 $band_outputs

# Scan ports: 30% of the period
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}$outside -max 240 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 240 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
