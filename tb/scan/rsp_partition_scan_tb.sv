// Scan shift through the 16 chains of the partition netlist
`timescale 1ns / 1ps

module rsp_partition_scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;

  logic              clk_l2;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              done;

  initial clk_l2 = 1'b0;
  always #(PERIOD_NS / 2) clk_l2 = !clk_l2;

  rsp_partition dut (
    .clk_l2             (clk_l2),
    .rst_l2_n           (1'b1),
    .slc_dirty_valid    ('0),
    .slc_dirty_ready    (),
    .slc_dirty_event    ('0),
    .slc_flush_valid    (),
    .slc_flush_ready    ('0),
    .slc_flush_req      (),
    .slc_wbc_valid      ('0),
    .slc_wbc_ready      (),
    .slc_wbc_data       ('0),
    .prm_start_valid    (1'b0),
    .prm_start_num      ('0),
    .prm_start_inval    (1'b0),
    .prm_done_num       (),
    .cfg_preclean_en    (1'b0),
    .cfg_preclean_limit ('0),
    .scan_en            (1'b1),
    .scan_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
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
