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

endmodule
