// Eight L2 slices with their shared pass control
module rsp_partition
  import rsp_pkg::*;
(
  input  logic                             clk_l2,
  input  logic                             rst_l2_n,

  // Slice ports, packed by slice
  input  logic [SLICES_PER_PART-1:0]       slc_dirty_valid,
  output logic [SLICES_PER_PART-1:0]       slc_dirty_ready,
  input  logic [SLICES_PER_PART*EV_W-1:0]  slc_dirty_event,
  output logic [SLICES_PER_PART-1:0]       slc_flush_valid,
  input  logic [SLICES_PER_PART-1:0]       slc_flush_ready,
  output logic [SLICES_PER_PART*FR_W-1:0]  slc_flush_req,
  input  logic [SLICES_PER_PART-1:0]       slc_wbc_valid,
  output logic [SLICES_PER_PART-1:0]       slc_wbc_ready,
  input  logic [SLICES_PER_PART*WBC_W-1:0] slc_wbc_data,

  // Promotion starts from the top
  input  logic                             prm_start_valid,
  input  logic [START_W-1:0]               prm_start_num,
  input  logic                             prm_start_inval,
  output logic [START_W-1:0]               prm_done_num,

  // Pre-cleaning
  input  logic                             cfg_preclean_en,
  input  logic [5:0]                       cfg_preclean_limit,

  // Scan
  input  logic                             scan_en,
  input  logic                             scan_mode,
  input  logic [SCAN_CHAINS_PART-1:0]      scan_in,
  output logic [SCAN_CHAINS_PART-1:0]      scan_out
);

  // Reset pipeline; each slice and the control add one more stage
  logic rst_stage;

  always_ff @(posedge clk_l2) begin
    rst_stage <= !rst_l2_n;
  end

  // Starts, configuration and the done number
  logic                               start_valid;
  logic [START_W-1:0]                 start_num;
  logic                               start_inval;
  logic                               preclean_en;
  logic [5:0]                         preclean_limit;
  logic [SLICES_PER_PART*START_W-1:0] slice_done;

  rsp_part_ctrl u_ctrl (
    .clk                (clk_l2),
    .rst_in             (rst_stage),
    .prm_start_valid    (prm_start_valid),
    .prm_start_num      (prm_start_num),
    .prm_start_inval    (prm_start_inval),
    .prm_done_num       (prm_done_num),
    .cfg_preclean_en    (cfg_preclean_en),
    .cfg_preclean_limit (cfg_preclean_limit),
    .start_valid        (start_valid),
    .start_num          (start_num),
    .start_inval        (start_inval),
    .preclean_en        (preclean_en),
    .preclean_limit     (preclean_limit),
    .slice_done         (slice_done)
  );

  // Slices, west to east
  for (genvar slice = 0; slice < SLICES_PER_PART; slice++) begin : g_slice
    rsp_slice u_slice (
      .clk            (clk_l2),
      .rst_in         (rst_stage),
      .scan_en        (scan_en),
      .dirty_valid    (slc_dirty_valid[slice]),
      .dirty_ready    (slc_dirty_ready[slice]),
      .dirty_event    (slc_dirty_event[slice*EV_W +: EV_W]),
      .flush_valid    (slc_flush_valid[slice]),
      .flush_ready    (slc_flush_ready[slice]),
      .flush_req      (slc_flush_req[slice*FR_W +: FR_W]),
      .wbc_valid      (slc_wbc_valid[slice]),
      .wbc_ready      (slc_wbc_ready[slice]),
      .wbc_data       (slc_wbc_data[slice*WBC_W +: WBC_W]),
      .start_valid    (start_valid),
      .start_num      (start_num),
      .start_inval    (start_inval),
      .done_num       (slice_done[slice*START_W +: START_W]),
      .preclean_en    (preclean_en),
      .preclean_limit (preclean_limit)
    );
  end

  // Scan chains are stitched after synthesis, which connects scan_in and scan_out. scan_mode
  // has no use inside the partition.
  logic unused_scan;

  assign unused_scan = ^{scan_mode, scan_in};
  assign scan_out = '0;

endmodule
