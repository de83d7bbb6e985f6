// Remote-scope promotion controller for one chiplet
module hanley_rsp
  import rsp_pkg::*;
(
  input  logic                        clk_l2,
  input  logic                        rst_l2_n,
  input  logic                        clk_fab,
  input  logic                        rst_fab_n,

  // L2 slices, packed by slice
  input  logic [SLICES-1:0]           slc_dirty_valid,
  output logic [SLICES-1:0]           slc_dirty_ready,
  input  logic [SLICES*EV_W-1:0]      slc_dirty_event,
  output logic [SLICES-1:0]           slc_flush_valid,
  input  logic [SLICES-1:0]           slc_flush_ready,
  output logic [SLICES*FR_W-1:0]      slc_flush_req,
  input  logic [SLICES-1:0]           slc_wbc_valid,
  output logic [SLICES-1:0]           slc_wbc_ready,
  input  logic [SLICES*WBC_W-1:0]     slc_wbc_data,

  // SM fabric
  input  logic                        sync_req_valid,
  output logic                        sync_req_ready,
  input  logic [SYNC_W-1:0]           sync_req_data,
  output logic                        sync_rsp_valid,
  input  logic                        sync_rsp_ready,
  output logic [SYNC_W-1:0]           sync_rsp_data,

  // AHB-Lite slave on clk_fab
  input  logic                        ahb_hsel,
  input  logic [11:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [2:0]                  ahb_hburst,
  input  logic [3:0]                  ahb_hprot,
  input  logic [31:0]                 ahb_hwdata,
  input  logic                        ahb_hready,
  output logic                        ahb_hreadyout,
  output logic [31:0]                 ahb_hrdata,
  output logic                        ahb_hresp,

  // Die-to-die adapter
  output logic                        peer_tx_valid,
  output logic [FLIT_W-1:0]           peer_tx_flit,
  input  logic                        peer_tx_credit,
  input  logic                        peer_rx_valid,
  input  logic [FLIT_W-1:0]           peer_rx_flit,
  output logic                        peer_rx_credit,
  output logic                        peer_link_en,

  // Package regulator for VDD_PEER
  output logic                        pwr_peer_req,
  input  logic                        pwr_peer_ack,

  // Scan
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [SCAN_CHAINS_TOP-1:0]  scan_in,
  output logic [SCAN_CHAINS_TOP-1:0]  scan_out
);

endmodule
