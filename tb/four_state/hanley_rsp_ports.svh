// Top ports, the design and the models around it, for the four-state benches of the top

logic [SLICES-1:0]         slc_dirty_valid;
logic [SLICES-1:0]         slc_dirty_ready;
logic [SLICES*EV_W-1:0]    slc_dirty_event;
logic [SLICES-1:0]         slc_flush_valid;
logic [SLICES-1:0]         slc_flush_ready;
logic [SLICES*FR_W-1:0]    slc_flush_req;
logic [SLICES-1:0]         slc_wbc_valid;
logic [SLICES-1:0]         slc_wbc_ready;
logic [SLICES*WBC_W-1:0]   slc_wbc_data;
logic                      sync_req_valid;
logic                      sync_req_ready;
logic [SYNC_W-1:0]         sync_req_data;
logic                      sync_rsp_valid;
logic                      sync_rsp_ready;
logic [SYNC_W-1:0]         sync_rsp_data;
logic                      ahb_hsel;
logic [11:0]               ahb_haddr;
logic [1:0]                ahb_htrans;
logic                      ahb_hwrite;
logic [2:0]                ahb_hsize;
logic [31:0]               ahb_hwdata;
logic                      ahb_hreadyout;
logic [31:0]               ahb_hrdata;
logic                      ahb_hresp;
logic                      ahb_read_done;
logic                      peer_tx_valid;
logic [FLIT_W-1:0]         peer_tx_flit;
logic                      peer_tx_credit;
logic                      peer_rx_valid;
logic [FLIT_W-1:0]         peer_rx_flit;
logic                      peer_rx_credit;
logic                      peer_link_en;
logic                      pwr_peer_req;
logic                      pwr_peer_ack;
logic                      rail_on;
logic [SCAN_CHAINS_TOP-1:0] scan_out;
logic                      slices_active;

hanley_rsp dut (
  .clk_l2          (clk_l2),
  .rst_l2_n        (rst_l2_n),
  .clk_fab         (clk_fab),
  .rst_fab_n       (rst_fab_n),
  .slc_dirty_valid (slc_dirty_valid),
  .slc_dirty_ready (slc_dirty_ready),
  .slc_dirty_event (slc_dirty_event),
  .slc_flush_valid (slc_flush_valid),
  .slc_flush_ready (slc_flush_ready),
  .slc_flush_req   (slc_flush_req),
  .slc_wbc_valid   (slc_wbc_valid),
  .slc_wbc_ready   (slc_wbc_ready),
  .slc_wbc_data    (slc_wbc_data),
  .sync_req_valid  (sync_req_valid),
  .sync_req_ready  (sync_req_ready),
  .sync_req_data   (sync_req_data),
  .sync_rsp_valid  (sync_rsp_valid),
  .sync_rsp_ready  (sync_rsp_ready),
  .sync_rsp_data   (sync_rsp_data),
  .ahb_hsel        (ahb_hsel),
  .ahb_haddr       (ahb_haddr),
  .ahb_htrans      (ahb_htrans),
  .ahb_hwrite      (ahb_hwrite),
  .ahb_hsize       (ahb_hsize),
  .ahb_hburst      (3'd0),
  .ahb_hprot       (4'd0),
  .ahb_hwdata      (ahb_hwdata),
  .ahb_hready      (ahb_hreadyout),
  .ahb_hreadyout   (ahb_hreadyout),
  .ahb_hrdata      (ahb_hrdata),
  .ahb_hresp       (ahb_hresp),
  .peer_tx_valid   (peer_tx_valid),
  .peer_tx_flit    (peer_tx_flit),
  .peer_tx_credit  (peer_tx_credit),
  .peer_rx_valid   (peer_rx_valid),
  .peer_rx_flit    (peer_rx_flit),
  .peer_rx_credit  (peer_rx_credit),
  .peer_link_en    (peer_link_en),
  .pwr_peer_req    (pwr_peer_req),
  .pwr_peer_ack    (pwr_peer_ack),
  .scan_en         (1'b0),
  .scan_mode       (1'b0),
  .scan_in         ('0),
  .scan_out        (scan_out)
);

ahb_master_model u_ahb (
  .clk       (clk_fab),
  .hsel      (ahb_hsel),
  .haddr     (ahb_haddr),
  .htrans    (ahb_htrans),
  .hwrite    (ahb_hwrite),
  .hsize     (ahb_hsize),
  .hwdata    (ahb_hwdata),
  .hreadyout (ahb_hreadyout),
  .hrdata    (ahb_hrdata),
  .hresp     (ahb_hresp),
  .read_done (ahb_read_done)
);

sync_port_model u_sync (
  .clk       (clk_l2),
  .req_valid (sync_req_valid),
  .req_ready (sync_req_ready),
  .req_data  (sync_req_data),
  .rsp_valid (sync_rsp_valid),
  .rsp_ready (sync_rsp_ready),
  .rsp_data  (sync_rsp_data)
);

assign slices_active = rst_l2_n;

slice_model #(
  .SLICES (SLICES)
) u_slices (
  .clk         (clk_l2),
  .active      (slices_active),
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

peer_link_model u_peers (
  .clk       (clk_l2),
  .active    (slices_active),
  .own_id    (2'd1),
  .link_en   (peer_link_en),
  .tx_valid  (peer_tx_valid),
  .tx_flit   (peer_tx_flit),
  .tx_credit (peer_tx_credit),
  .rx_valid  (peer_rx_valid),
  .rx_flit   (peer_rx_flit),
  .rx_credit (peer_rx_credit)
);

rail_model u_rail (
  .clk          (clk_l2),
  .pwr_peer_req (pwr_peer_req),
  .pwr_peer_ack (pwr_peer_ack),
  .rail_on      (rail_on)
);
