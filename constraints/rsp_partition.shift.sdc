# rsp_partition, scan shift (ps, fF)
source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk_l2 -period 10000 [get_ports clk_l2]
set_clock_uncertainty -setup 27 [get_clocks clk_l2]
set_clock_uncertainty -hold 8 [get_clocks clk_l2]

# Shift mode holds the scan enable and the test mode on
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files have a typical view only, so they take 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port: 30% of the shift period
set outside [at_mean_arrival clk_l2]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs
