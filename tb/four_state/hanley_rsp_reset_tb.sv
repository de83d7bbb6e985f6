// Four-state reset of the top RTL: every control output must be known once both resets have ended
`timescale 1ps / 1ps

module hanley_rsp_reset_tb;
  import rsp_pkg::*;

  parameter int L2_PERIOD_PS = 892;
  localparam int FAB_PERIOD_PS = 2000;
  localparam int L2_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;

  logic clk_l2;
  logic clk_fab;
  logic rst_l2_n;
  logic rst_fab_n;

  initial clk_l2 = 1'b0;
  always #(L2_PERIOD_PS / 2) clk_l2 = !clk_l2;
  initial clk_fab = 1'b0;
  always #(FAB_PERIOD_PS / 2) clk_fab = !clk_fab;

  `include "hanley_rsp_ports.svh"

  // Both domains from their minimum reset lengths; +fault=no_l2_reset leaves the L2 reset out
  string fault;
  bit    checking;
  int    misses;
  int    checked_cycles;

  initial begin
    logic [31:0] id;
    int tag;
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    checking = 1'b0;
    misses = 0;
    checked_cycles = 0;
    rst_l2_n = fault == "no_l2_reset";
    rst_fab_n = 1'b0;
    fork
      repeat (L2_RESET_CYCLES) @(posedge clk_l2);
      repeat (FAB_RESET_CYCLES) @(posedge clk_fab);
    join
    @(negedge clk_l2);
    rst_l2_n = 1'b1;
    rst_fab_n = 1'b1;
    checking = 1'b1;

    // A register read and a local fence once the ports are up
    repeat (40) @(posedge clk_l2);
    u_ahb.read_register(12'h000, id);
    if (id !== 32'h5253_5001)
      $error("ID reads %08x", id);
    tag = u_sync.request(KIND_FENCE, SCOPE_LOCAL, 8'd3);
    repeat (CHECK_CYCLES) @(posedge clk_l2);
    if (!u_sync.answered(tag))
      $error("the local fence got no response");
    $display("cycles checked after reset %0d, unknown control outputs %0d", checked_cycles, misses);
    if (misses == 0)
      $display("XSIM RESET PASS");
    else
      $error("XSIM RESET FAIL");
    $finish;
  end

  // Controls on clk_l2, and each data word while its valid is high
  always @(posedge clk_l2) begin
    if (checking) begin
      checked_cycles++;
      check_known("slc_dirty_ready", $isunknown(slc_dirty_ready));
      check_known("slc_flush_valid", $isunknown(slc_flush_valid));
      check_known("slc_wbc_ready", $isunknown(slc_wbc_ready));
      check_known("sync_req_ready", $isunknown(sync_req_ready));
      check_known("sync_rsp_valid", $isunknown(sync_rsp_valid));
      check_known("peer_tx_valid", $isunknown(peer_tx_valid));
      check_known("peer_rx_credit", $isunknown(peer_rx_credit));
      check_known("peer_link_en", $isunknown(peer_link_en));
      check_known("pwr_peer_req", $isunknown(pwr_peer_req));
      check_known("scan_out", $isunknown(scan_out));
      for (int s = 0; s < SLICES; s++)
        if (slc_flush_valid[s] === 1'b1)
          check_known("slc_flush_req", $isunknown(slc_flush_req[s*FR_W +: FR_W]));
      if (sync_rsp_valid === 1'b1)
        check_known("sync_rsp_data", $isunknown(sync_rsp_data));
      if (peer_tx_valid === 1'b1)
        check_known("peer_tx_flit", $isunknown(peer_tx_flit));
    end
  end

  always @(posedge clk_fab) begin
    if (checking) begin
      check_known("ahb_hreadyout", $isunknown(ahb_hreadyout));
      check_known("ahb_hresp", $isunknown(ahb_hresp));
      if (ahb_read_done && ahb_hreadyout === 1'b1)
        check_known("ahb_hrdata", $isunknown(ahb_hrdata));
    end
  end

  function automatic void check_known(string name, logic unknown);
    if (unknown) begin
      misses++;
      if (misses <= 10)
        $display("%0t ps: %s is unknown after reset", $time, name);
    end
  endfunction

endmodule
