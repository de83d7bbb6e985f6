// Four-state reset of the partition RTL: every control output must be known once the reset has ended
`timescale 1ps / 1ps

module rsp_partition_reset_tb;
  import rsp_pkg::*;

  parameter int L2_PERIOD_PS = 892;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 600;

  logic clk_l2;
  logic rst_l2_n;

  initial clk_l2 = 1'b0;
  always #(L2_PERIOD_PS / 2) clk_l2 = !clk_l2;

  logic [SLICES_PER_PART-1:0]       slc_dirty_valid;
  logic [SLICES_PER_PART-1:0]       slc_dirty_ready;
  logic [SLICES_PER_PART*EV_W-1:0]  slc_dirty_event;
  logic [SLICES_PER_PART-1:0]       slc_flush_valid;
  logic [SLICES_PER_PART-1:0]       slc_flush_ready;
  logic [SLICES_PER_PART*FR_W-1:0]  slc_flush_req;
  logic [SLICES_PER_PART-1:0]       slc_wbc_valid;
  logic [SLICES_PER_PART-1:0]       slc_wbc_ready;
  logic [SLICES_PER_PART*WBC_W-1:0] slc_wbc_data;
  logic                             prm_start_valid;
  logic [START_W-1:0]               prm_start_num;
  logic [START_W-1:0]               prm_done_num;
  logic [SCAN_CHAINS_PART-1:0]      scan_out;

  rsp_partition dut (
    .clk_l2             (clk_l2),
    .rst_l2_n           (rst_l2_n),
    .slc_dirty_valid    (slc_dirty_valid),
    .slc_dirty_ready    (slc_dirty_ready),
    .slc_dirty_event    (slc_dirty_event),
    .slc_flush_valid    (slc_flush_valid),
    .slc_flush_ready    (slc_flush_ready),
    .slc_flush_req      (slc_flush_req),
    .slc_wbc_valid      (slc_wbc_valid),
    .slc_wbc_ready      (slc_wbc_ready),
    .slc_wbc_data       (slc_wbc_data),
    .prm_start_valid    (prm_start_valid),
    .prm_start_num      (prm_start_num),
    .prm_start_inval    (1'b1),
    .prm_done_num       (prm_done_num),
    .cfg_preclean_en    (1'b0),
    .cfg_preclean_limit (6'd0),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out)
  );

  slice_model #(
    .SLICES (SLICES_PER_PART)
  ) u_slices (
    .clk         (clk_l2),
    .active      (rst_l2_n),
    .dirty_valid (slc_dirty_valid),
    .dirty_ready (slc_dirty_ready),
    .dirty_event (slc_dirty_event),
    .flush_valid (slc_flush_valid),
    .flush_ready (slc_flush_ready),
    .flush_req   (slc_flush_req),
    .wbc_valid   (slc_wbc_valid),
    .wbc_ready   (slc_wbc_ready),
    .wbc_data    (slc_wbc_data)
  );

  // The reset at its minimum length; +fault=no_reset leaves it out
  string fault;
  bit    checking;
  int    misses;
  int    checked_cycles;

  initial begin
    int waited;
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    checking = 1'b0;
    misses = 0;
    checked_cycles = 0;
    prm_start_valid = 1'b0;
    prm_start_num = '0;
    rst_l2_n = fault == "no_reset";
    repeat (RESET_CYCLES) @(posedge clk_l2);
    @(negedge clk_l2);
    rst_l2_n = 1'b1;
    checking = 1'b1;

    // Stores in every slice, then one flush-and-invalidate pass over them
    u_slices.store_rate = 100;
    repeat (200) @(posedge clk_l2);
    u_slices.store_rate = 0;
    @(negedge clk_l2);
    prm_start_valid = 1'b1;
    prm_start_num = 6'd1;
    @(negedge clk_l2);
    prm_start_valid = 1'b0;
    waited = 0;
    while (prm_done_num !== 6'd1 && waited < CHECK_CYCLES) begin
      @(posedge clk_l2);
      waited++;
    end
    if (prm_done_num !== 6'd1)
      $error("the pass did not finish within %0d cycles", CHECK_CYCLES);
    $display("cycles checked after reset %0d, stores %0d, flushes %0d, unknown control outputs %0d", checked_cycles,
             u_slices.stores, u_slices.flushes, misses);
    if (misses == 0)
      $display("XSIM RESET PASS");
    else
      $error("XSIM RESET FAIL");
    $finish;
  end

  always @(posedge clk_l2) begin
    if (checking) begin
      checked_cycles++;
      check_known("slc_dirty_ready", $isunknown(slc_dirty_ready));
      check_known("slc_flush_valid", $isunknown(slc_flush_valid));
      check_known("slc_wbc_ready", $isunknown(slc_wbc_ready));
      check_known("prm_done_num", $isunknown(prm_done_num));
      check_known("scan_out", $isunknown(scan_out));
      for (int s = 0; s < SLICES_PER_PART; s++)
        if (slc_flush_valid[s] === 1'b1)
          check_known("slc_flush_req", $isunknown(slc_flush_req[s*FR_W +: FR_W]));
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
