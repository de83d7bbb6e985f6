# hanley_rsp, 1.25 GHz grade (clk_l2 at 800 ps), scan shift (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_l2 -period 10000 [get_ports clk_l2]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
set_clock_uncertainty -setup 27 [get_clocks {clk_l2 clk_fab}]
set_clock_uncertainty -hold 8 [get_clocks {clk_l2 clk_fab}]

# Shift mode holds the scan enable and the test mode on
set_case_analysis 1 [get_ports {scan_en scan_mode}]
# The test procedure shifts only with the peer rail acknowledged, and keeps it so until scan_mode falls.
# In scan mode the acknowledge opens the clamps, so it is held too.
set_case_analysis 1 [get_ports pwr_peer_ack]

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

# Every port: 30% of the shift period, the AHB on the fabric clock
set l2 [at_mean_arrival clk_l2]
set fabric [at_mean_arrival clk_fab]
# Chain 17 begins with the fabric flops, so its scan input counts on clk_fab
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready scan_in[17]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set asynchronous [get_ports {rst_l2_n rst_fab_n pwr_peer_ack}]
set l2_inputs [all_inputs -no_clocks]
foreach port [concat $fabric_inputs $asynchronous] {
  set l2_inputs [delete_from_list $l2_inputs $port]
}
set l2_outputs [all_outputs]
foreach port $fabric_outputs {
  set l2_outputs [delete_from_list $l2_outputs $port]
}
set_input_delay {*}$l2 -max 3000 $l2_inputs
set_input_delay {*}$l2 -min 0 $l2_inputs
set_output_delay {*}$l2 -max 3000 $l2_outputs
set_output_delay {*}$l2 -min 0 $l2_outputs
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Asynchronous inputs: the resets enter reset synchronizers and pwr_peer_ack a two-flop synchronizer,
# so each is bounded by one L2 period and has no hold check.
set_max_delay -ignore_clock_latency 800 -from $asynchronous
set_false_path -hold -from $asynchronous

# The tester drives clk_l2 and clk_fab from one 10 ns waveform, rising edges together within the
# channels' 250 ps skew, so the two clocks are synchronous in shift and every path between them is
# timed. That is the chain 17 hand-over from the fabric flops through scan_lockup_chain17, a latch
# open while clk_fab is low, into the L2 flops.
set_clock_uncertainty -setup 277 -from [get_clocks clk_fab] -to [get_clocks clk_l2]
set_clock_uncertainty -setup 277 -from [get_clocks clk_l2] -to [get_clocks clk_fab]
set_clock_uncertainty -hold 258 -from [get_clocks clk_fab] -to [get_clocks clk_l2]
set_clock_uncertainty -hold 258 -from [get_clocks clk_l2] -to [get_clocks clk_fab]

# Scan flops' D pins by clock
proc scan_data_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -data_pins] {
    if {[get_property $pin lib_pin_name] eq "D" && [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}
set l2_scan_data [scan_data_pins clk_l2]
set fabric_scan_data [scan_data_pins clk_fab]

# With scan_en held every scan flop takes SI and its D pin samples nothing, but the scan flop's view
# checks D whatever SE holds. The functional crossings into D (the bridge's toggles and held words)
# keep their 800 ps bound and lose the hold check, as in func; the paths into SI stay timed.
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk_fab] -to $l2_scan_data
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk_l2] -to $fabric_scan_data
# Hold of a crossing into D: nothing is sampled in shift; the bound above stays
set_false_path -hold -from [get_clocks clk_fab] -to $l2_scan_data
# Hold of a crossing into D: nothing is sampled in shift; the bound above stays
set_false_path -hold -from [get_clocks clk_l2] -to $fabric_scan_data
