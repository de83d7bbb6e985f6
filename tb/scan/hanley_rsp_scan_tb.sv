// Scan shift through the 19 chains of the top netlist, with the partition netlist as its submodule
`timescale 1ns / 1ps

module hanley_rsp_scan_tb;

  localparam int CHAINS = 19;
  localparam real PERIOD_NS = 10.0;

  logic              clk_l2;
  logic              clk_fab;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              done;

  // Both clocks at the shift rate, from one tester source
  initial begin
    clk_l2 = 1'b0;
    clk_fab = 1'b0;
  end
  always #(PERIOD_NS / 2) clk_l2 = !clk_l2;
  always #(PERIOD_NS / 2) clk_fab = !clk_fab;

  // Shifting starts with the peer rail up, so pwr_peer_ack is high throughout
  hanley_rsp dut (
    .clk_l2          (clk_l2),
    .rst_l2_n        (1'b1),
    .clk_fab         (clk_fab),
    .rst_fab_n       (1'b1),
    .slc_dirty_valid ('0),
    .slc_dirty_ready (),
    .slc_dirty_event ('0),
    .slc_flush_valid (),
    .slc_flush_ready ('0),
    .slc_flush_req   (),
    .slc_wbc_valid   ('0),
    .slc_wbc_ready   (),
    .slc_wbc_data    ('0),
    .sync_req_valid  (1'b0),
    .sync_req_ready  (),
    .sync_req_data   ('0),
    .sync_rsp_valid  (),
    .sync_rsp_ready  (1'b0),
    .sync_rsp_data   (),
    .ahb_hsel        (1'b0),
    .ahb_haddr       ('0),
    .ahb_htrans      ('0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       ('0),
    .ahb_hburst      ('0),
    .ahb_hprot       ('0),
    .ahb_hwdata      ('0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (),
    .ahb_hrdata      (),
    .ahb_hresp       (),
    .peer_tx_valid   (),
    .peer_tx_flit    (),
    .peer_tx_credit  (1'b0),
    .peer_rx_valid   (1'b0),
    .peer_rx_flit    ('0),
    .peer_rx_credit  (),
    .peer_link_en    (),
    .pwr_peer_req    (),
    .pwr_peer_ack    (1'b1),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_chain_check #(
    .CHAINS (CHAINS)
  ) u_check (
    .clk      (clk_l2),
    .scan_out (scan_out),
    .scan_in  (scan_in),
    .done     (done)
  );

  initial begin
    wait (done);
    $finish;
  end

endmodule
