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

  // Resets
  logic rst_l2_sync_n;
  logic rst_fab_sync_n;

  rsp_reset_sync u_l2_reset (
    .clk         (clk_l2),
    .async_rst_n (rst_l2_n),
    .sync_rst_n  (rst_l2_sync_n)
  );

  rsp_reset_sync u_fab_reset (
    .clk         (clk_fab),
    .async_rst_n (rst_fab_n),
    .sync_rst_n  (rst_fab_sync_n)
  );

  // Configuration and status
  logic                   cfg_enable;
  logic [1:0]             cfg_chiplet_id;
  logic [PEERS-1:0]       cfg_peer_mask;
  logic                   cfg_preclean_en;
  logic [5:0]             cfg_preclean_limit;
  logic                   cfg_peer_power;
  logic [15:0]            cfg_drain_timeout;
  logic [15:0]            cfg_peer_timeout;
  logic [PROMO_SLOTS-1:0] st_active_slots;
  logic [2:0]             st_peer_state;
  logic                   st_pwr_req;
  logic                   st_pwr_ack;
  logic                   ev_promotion_done;
  logic                   ev_local_only;
  logic                   ev_peer_lost;
  logic                   ev_fence_done;
  logic                   ev_inbound_done;
  logic                   err_drain_timeout;
  logic                   err_peer_timeout;

  // Band pipeline to the partitions
  logic                        prm_start_valid;
  logic [START_W-1:0]          prm_start_num;
  logic                        prm_start_inval;
  logic [PARTS*START_W-1:0]    prm_done_num;
  logic [PARTS-1:0]            part_rst_n;
  logic [PARTS-1:0]            part_start_valid;
  logic [PARTS*START_W-1:0]    part_start_num;
  logic [PARTS-1:0]            part_start_inval;
  logic [PARTS*START_W-1:0]    part_done_num;
  logic [PARTS-1:0]            part_preclean_en;
  logic [PARTS*6-1:0]          part_preclean_limit;

  rsp_band_pipe u_band (
    .clk                 (clk_l2),
    .rst_n               (rst_l2_sync_n),
    .start_valid         (prm_start_valid),
    .start_num           (prm_start_num),
    .start_inval         (prm_start_inval),
    .done_num            (prm_done_num),
    .preclean_en         (cfg_preclean_en),
    .preclean_limit      (cfg_preclean_limit),
    .part_rst_n          (part_rst_n),
    .part_start_valid    (part_start_valid),
    .part_start_num      (part_start_num),
    .part_start_inval    (part_start_inval),
    .part_done_num       (part_done_num),
    .part_preclean_en    (part_preclean_en),
    .part_preclean_limit (part_preclean_limit)
  );

  // Scan chains 0 to 15 run through the partitions in order. Chains 16 to 18 are stitched after
  // synthesis, so their inputs are unread here.
  logic [SCAN_CHAINS_PART-1:0] part_scan_in [PARTS];
  logic [SCAN_CHAINS_PART-1:0] part_scan_out [PARTS];

  assign part_scan_in[0] = scan_in[SCAN_CHAINS_PART-1:0];

  for (genvar p = 1; p < PARTS; p++) begin : g_chain
    assign part_scan_in[p] = part_scan_out[p-1];
  end

  assign scan_out[SCAN_CHAINS_PART-1:0] = part_scan_out[PARTS-1];
  assign scan_out[SCAN_CHAINS_TOP-1:SCAN_CHAINS_PART] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS_TOP-SCAN_CHAINS_PART-1:0] scan_in_top;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_in_top = scan_in[SCAN_CHAINS_TOP-1:SCAN_CHAINS_PART];

  // Partitions
  rsp_partition u_part0 (
    .clk_l2             (clk_l2),
    .rst_l2_n           (part_rst_n[0]),
    .slc_dirty_valid    (slc_dirty_valid[0*SLICES_PER_PART +: SLICES_PER_PART]),
    .slc_dirty_ready    (slc_dirty_ready[0*SLICES_PER_PART +: SLICES_PER_PART]),
    .slc_dirty_event    (slc_dirty_event[0*SLICES_PER_PART*EV_W +: SLICES_PER_PART*EV_W]),
    .slc_flush_valid    (slc_flush_valid[0*SLICES_PER_PART +: SLICES_PER_PART]),
    .slc_flush_ready    (slc_flush_ready[0*SLICES_PER_PART +: SLICES_PER_PART]),
    .slc_flush_req      (slc_flush_req[0*SLICES_PER_PART*FR_W +: SLICES_PER_PART*FR_W]),
    .slc_wbc_valid      (slc_wbc_valid[0*SLICES_PER_PART +: SLICES_PER_PART]),
    .slc_wbc_ready      (slc_wbc_ready[0*SLICES_PER_PART +: SLICES_PER_PART]),
    .slc_wbc_data       (slc_wbc_data[0*SLICES_PER_PART*WBC_W +: SLICES_PER_PART*WBC_W]),
    .prm_start_valid    (part_start_valid[0]),
    .prm_start_num      (part_start_num[0*START_W +: START_W]),
    .prm_start_inval    (part_start_inval[0]),
    .prm_done_num       (part_done_num[0*START_W +: START_W]),
    .cfg_preclean_en    (part_preclean_en[0]),
    .cfg_preclean_limit (part_preclean_limit[0*6 +: 6]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (part_scan_in[0]),
    .scan_out           (part_scan_out[0])
  );

  rsp_partition u_part1 (
    .clk_l2             (clk_l2),
    .rst_l2_n           (part_rst_n[1]),
    .slc_dirty_valid    (slc_dirty_valid[1*SLICES_PER_PART +: SLICES_PER_PART]),
    .slc_dirty_ready    (slc_dirty_ready[1*SLICES_PER_PART +: SLICES_PER_PART]),
    .slc_dirty_event    (slc_dirty_event[1*SLICES_PER_PART*EV_W +: SLICES_PER_PART*EV_W]),
    .slc_flush_valid    (slc_flush_valid[1*SLICES_PER_PART +: SLICES_PER_PART]),
    .slc_flush_ready    (slc_flush_ready[1*SLICES_PER_PART +: SLICES_PER_PART]),
    .slc_flush_req      (slc_flush_req[1*SLICES_PER_PART*FR_W +: SLICES_PER_PART*FR_W]),
    .slc_wbc_valid      (slc_wbc_valid[1*SLICES_PER_PART +: SLICES_PER_PART]),
    .slc_wbc_ready      (slc_wbc_ready[1*SLICES_PER_PART +: SLICES_PER_PART]),
    .slc_wbc_data       (slc_wbc_data[1*SLICES_PER_PART*WBC_W +: SLICES_PER_PART*WBC_W]),
    .prm_start_valid    (part_start_valid[1]),
    .prm_start_num      (part_start_num[1*START_W +: START_W]),
    .prm_start_inval    (part_start_inval[1]),
    .prm_done_num       (part_done_num[1*START_W +: START_W]),
    .cfg_preclean_en    (part_preclean_en[1]),
    .cfg_preclean_limit (part_preclean_limit[1*6 +: 6]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (part_scan_in[1]),
    .scan_out           (part_scan_out[1])
  );

  rsp_partition u_part2 (
    .clk_l2             (clk_l2),
    .rst_l2_n           (part_rst_n[2]),
    .slc_dirty_valid    (slc_dirty_valid[2*SLICES_PER_PART +: SLICES_PER_PART]),
    .slc_dirty_ready    (slc_dirty_ready[2*SLICES_PER_PART +: SLICES_PER_PART]),
    .slc_dirty_event    (slc_dirty_event[2*SLICES_PER_PART*EV_W +: SLICES_PER_PART*EV_W]),
    .slc_flush_valid    (slc_flush_valid[2*SLICES_PER_PART +: SLICES_PER_PART]),
    .slc_flush_ready    (slc_flush_ready[2*SLICES_PER_PART +: SLICES_PER_PART]),
    .slc_flush_req      (slc_flush_req[2*SLICES_PER_PART*FR_W +: SLICES_PER_PART*FR_W]),
    .slc_wbc_valid      (slc_wbc_valid[2*SLICES_PER_PART +: SLICES_PER_PART]),
    .slc_wbc_ready      (slc_wbc_ready[2*SLICES_PER_PART +: SLICES_PER_PART]),
    .slc_wbc_data       (slc_wbc_data[2*SLICES_PER_PART*WBC_W +: SLICES_PER_PART*WBC_W]),
    .prm_start_valid    (part_start_valid[2]),
    .prm_start_num      (part_start_num[2*START_W +: START_W]),
    .prm_start_inval    (part_start_inval[2]),
    .prm_done_num       (part_done_num[2*START_W +: START_W]),
    .cfg_preclean_en    (part_preclean_en[2]),
    .cfg_preclean_limit (part_preclean_limit[2*6 +: 6]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (part_scan_in[2]),
    .scan_out           (part_scan_out[2])
  );

  rsp_partition u_part3 (
    .clk_l2             (clk_l2),
    .rst_l2_n           (part_rst_n[3]),
    .slc_dirty_valid    (slc_dirty_valid[3*SLICES_PER_PART +: SLICES_PER_PART]),
    .slc_dirty_ready    (slc_dirty_ready[3*SLICES_PER_PART +: SLICES_PER_PART]),
    .slc_dirty_event    (slc_dirty_event[3*SLICES_PER_PART*EV_W +: SLICES_PER_PART*EV_W]),
    .slc_flush_valid    (slc_flush_valid[3*SLICES_PER_PART +: SLICES_PER_PART]),
    .slc_flush_ready    (slc_flush_ready[3*SLICES_PER_PART +: SLICES_PER_PART]),
    .slc_flush_req      (slc_flush_req[3*SLICES_PER_PART*FR_W +: SLICES_PER_PART*FR_W]),
    .slc_wbc_valid      (slc_wbc_valid[3*SLICES_PER_PART +: SLICES_PER_PART]),
    .slc_wbc_ready      (slc_wbc_ready[3*SLICES_PER_PART +: SLICES_PER_PART]),
    .slc_wbc_data       (slc_wbc_data[3*SLICES_PER_PART*WBC_W +: SLICES_PER_PART*WBC_W]),
    .prm_start_valid    (part_start_valid[3]),
    .prm_start_num      (part_start_num[3*START_W +: START_W]),
    .prm_start_inval    (part_start_inval[3]),
    .prm_done_num       (part_done_num[3*START_W +: START_W]),
    .cfg_preclean_en    (part_preclean_en[3]),
    .cfg_preclean_limit (part_preclean_limit[3*6 +: 6]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (part_scan_in[3]),
    .scan_out           (part_scan_out[3])
  );

  // Sync port and fence unit
  logic                      fence_req_valid;
  logic [SY_REQUESTER_W-1:0] fence_req_requester;
  logic [SY_TAG_W-1:0]       fence_req_tag;
  logic [1:0]                fence_req_kind;
  logic                      fence_req_remote;
  logic [4:0]                park_used;
  logic [3:0]                wait_used;
  logic                      fence_rsp_valid;
  logic                      fence_rsp_room;
  logic [SY_REQUESTER_W-1:0] fence_rsp_requester;
  logic [SY_TAG_W-1:0]       fence_rsp_tag;
  logic [1:0]                fence_rsp_kind;
  logic                      fence_rsp_remote;
  logic [1:0]                fence_rsp_status;
  logic                      slot_start_valid;
  logic [SLOT_W-1:0]         slot_start_slot;
  logic [1:0]                slot_start_kind;
  logic                      slot_done_valid;
  logic [SLOT_W-1:0]         slot_done_slot;
  logic [1:0]                slot_done_status;
  logic                      slot_done_ready;

  rsp_sync_if u_sync_if (
    .clk_l2         (clk_l2),
    .rst_l2_n       (rst_l2_sync_n),
    .sync_req_valid (sync_req_valid),
    .sync_req_ready (sync_req_ready),
    .sync_req_data  (sync_req_data),
    .sync_rsp_valid (sync_rsp_valid),
    .sync_rsp_ready (sync_rsp_ready),
    .sync_rsp_data  (sync_rsp_data),
    .req_valid      (fence_req_valid),
    .req_requester  (fence_req_requester),
    .req_tag        (fence_req_tag),
    .req_kind       (fence_req_kind),
    .req_remote     (fence_req_remote),
    .park_used      (park_used),
    .wait_used      (wait_used),
    .rsp_valid      (fence_rsp_valid),
    .rsp_room       (fence_rsp_room),
    .rsp_requester  (fence_rsp_requester),
    .rsp_tag        (fence_rsp_tag),
    .rsp_kind       (fence_rsp_kind),
    .rsp_remote     (fence_rsp_remote),
    .rsp_status     (fence_rsp_status)
  );

  rsp_fence u_fence (
    .clk_l2            (clk_l2),
    .rst_l2_n          (rst_l2_sync_n),
    .cfg_enable        (cfg_enable),
    .req_valid         (fence_req_valid),
    .req_requester     (fence_req_requester),
    .req_tag           (fence_req_tag),
    .req_kind          (fence_req_kind),
    .req_remote        (fence_req_remote),
    .park_used         (park_used),
    .wait_used         (wait_used),
    .rsp_valid         (fence_rsp_valid),
    .rsp_room          (fence_rsp_room),
    .rsp_requester     (fence_rsp_requester),
    .rsp_tag           (fence_rsp_tag),
    .rsp_kind          (fence_rsp_kind),
    .rsp_remote        (fence_rsp_remote),
    .rsp_status        (fence_rsp_status),
    .slot_start_valid  (slot_start_valid),
    .slot_start_slot   (slot_start_slot),
    .slot_start_kind   (slot_start_kind),
    .slot_done_valid   (slot_done_valid),
    .slot_done_slot    (slot_done_slot),
    .slot_done_status  (slot_done_status),
    .slot_done_ready   (slot_done_ready),
    .st_active_slots   (st_active_slots),
    .ev_fence_done     (ev_fence_done),
    .ev_promotion_done (ev_promotion_done),
    .ev_local_only     (ev_local_only),
    .ev_peer_lost      (ev_peer_lost)
  );

  // Completion collector
  logic              region_on;
  logic              region_up;
  logic              collector_idle;
  logic              req_valid;
  logic [1:0]        req_peer;
  logic [SLOT_W-1:0] req_slot;
  logic              req_gen;
  logic              req_ready;
  logic [PEERS-1:0]  peer_open;
  logic              ack_valid;
  logic [1:0]        ack_peer;
  logic [SLOT_W-1:0] ack_slot;
  logic              ack_gen;
  logic              ack_ready;
  logic              in_req_valid;
  logic [1:0]        in_req_peer;
  logic [SLOT_W-1:0] in_req_slot;
  logic              in_req_gen;
  logic              in_req_ready;
  logic [PEERS-1:0]  inbound_busy;
  logic              ack_in_valid;
  logic [1:0]        ack_in_peer;
  logic [SLOT_W-1:0] ack_in_slot;
  logic              ack_in_gen;
  logic [PEERS-1:0]  link_synced;
  logic [PEERS-1:0]  link_resync;
  logic              err_unexpected;
  logic              region_idle;

  rsp_collector u_collector (
    .clk              (clk_l2),
    .rst_n            (rst_l2_sync_n),
    .slot_start_valid (slot_start_valid),
    .slot_start_slot  (slot_start_slot),
    .slot_start_kind  (slot_start_kind),
    .slot_done_valid  (slot_done_valid),
    .slot_done_slot   (slot_done_slot),
    .slot_done_status (slot_done_status),
    .slot_done_ready  (slot_done_ready),
    .prm_start_valid  (prm_start_valid),
    .prm_start_num    (prm_start_num),
    .prm_start_inval  (prm_start_inval),
    .prm_done_num     (prm_done_num),
    .cfg_peer_mask    (cfg_peer_mask),
    .cfg_peer_timeout (cfg_peer_timeout),
    .region_on        (region_on),
    .region_up        (region_up),
    .drain_idle       (collector_idle),
    .req_valid        (req_valid),
    .req_peer         (req_peer),
    .req_slot         (req_slot),
    .req_gen          (req_gen),
    .req_ready        (req_ready),
    .peer_open        (peer_open),
    .link_resync      (link_resync),
    .ack_valid        (ack_valid),
    .ack_peer         (ack_peer),
    .ack_slot         (ack_slot),
    .ack_gen          (ack_gen),
    .ack_ready        (ack_ready),
    .in_req_valid     (in_req_valid),
    .in_req_peer      (in_req_peer),
    .in_req_slot      (in_req_slot),
    .in_req_gen       (in_req_gen),
    .in_req_ready     (in_req_ready),
    .inbound_busy     (inbound_busy),
    .ack_in_valid     (ack_in_valid),
    .ack_in_peer      (ack_in_peer),
    .ack_in_slot      (ack_in_slot),
    .ack_in_gen       (ack_in_gen),
    .ev_inbound_done  (ev_inbound_done),
    .err_peer_timeout (err_peer_timeout)
  );

  // Registers and AHB bridge
  logic        reg_valid;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  rsp_ahb_bridge u_ahb (
    .clk_fab         (clk_fab),
    .rst_fab_n       (rst_fab_sync_n),
    .clk_l2          (clk_l2),
    .rst_l2_n        (rst_l2_sync_n),
    .rst_fab_async_n (rst_fab_n),
    .rst_l2_async_n  (rst_l2_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

  rsp_regs u_regs (
    .clk_l2              (clk_l2),
    .rst_l2_n            (rst_l2_sync_n),
    .reg_valid           (reg_valid),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .cfg_enable          (cfg_enable),
    .cfg_chiplet_id      (cfg_chiplet_id),
    .cfg_peer_mask       (cfg_peer_mask),
    .cfg_preclean_en     (cfg_preclean_en),
    .cfg_preclean_limit  (cfg_preclean_limit),
    .cfg_peer_power      (cfg_peer_power),
    .cfg_drain_timeout   (cfg_drain_timeout),
    .cfg_peer_timeout    (cfg_peer_timeout),
    .st_active_slots     (st_active_slots),
    .st_peer_state       (st_peer_state),
    .st_pwr_req          (st_pwr_req),
    .st_pwr_ack          (st_pwr_ack),
    .st_link_en          (peer_link_en),
    .st_link_synced      (link_synced),
    .ev_promotion_done   (ev_promotion_done),
    .ev_local_only       (ev_local_only),
    .ev_peer_lost        (ev_peer_lost),
    .ev_fence_done       (ev_fence_done),
    .ev_inbound_done     (ev_inbound_done),
    .err_unexpected_flit (err_unexpected),
    .err_drain_timeout   (err_drain_timeout),
    .err_peer_timeout    (err_peer_timeout)
  );

  // Peer power controller and the region's clock
  logic       clamp_en;
  logic       region_clk_en;
  logic       region_rst_n;
  logic [7:0] link_epoch;
  logic       region_clk;

  rsp_peer_pwr u_pwr (
    .clk               (clk_l2),
    .rst_n             (rst_l2_sync_n),
    .cfg_peer_power    (cfg_peer_power),
    .cfg_drain_timeout (cfg_drain_timeout),
    .pwr_peer_req      (pwr_peer_req),
    .pwr_peer_ack      (pwr_peer_ack),
    .scan_mode         (scan_mode),
    .collector_idle    (collector_idle),
    .region_idle       (region_idle),
    .link_resync       (|link_resync),
    .region_on         (region_on),
    .region_up         (region_up),
    .clamp_en          (clamp_en),
    .region_clk_en     (region_clk_en),
    .region_rst_n      (region_rst_n),
    .peer_link_en      (peer_link_en),
    .link_epoch        (link_epoch),
    .st_peer_state     (st_peer_state),
    .st_pwr_req        (st_pwr_req),
    .st_pwr_ack        (st_pwr_ack),
    .err_drain_timeout (err_drain_timeout)
  );

  rsp_clock_gate u_peer_clock_gate (
    .clk       (clk_l2),
    .enable    (region_clk_en),
    .test_en   (scan_en),
    .gated_clk (region_clk)
  );

  // Peer region
  logic              region_req_ready;
  logic [PEERS-1:0]  region_peer_open;
  logic              region_ack_ready;
  logic              region_in_req_valid;
  logic [1:0]        region_in_req_peer;
  logic [SLOT_W-1:0] region_in_req_slot;
  logic              region_in_req_gen;
  logic              region_ack_in_valid;
  logic [1:0]        region_ack_in_peer;
  logic [SLOT_W-1:0] region_ack_in_slot;
  logic              region_ack_in_gen;
  logic [PEERS-1:0]  region_link_synced;
  logic              region_err_unexpected;
  logic              region_idle_raw;
  logic              region_tx_valid;
  logic [FLIT_W-1:0] region_tx_flit;
  logic              region_rx_credit;

  rsp_peer_region u_peer (
    .clk            (region_clk),
    .rst_n          (region_rst_n),
    .cfg_chiplet_id (cfg_chiplet_id),
    .link_en        (peer_link_en),
    .link_epoch     (link_epoch),
    .link_resync    (link_resync),
    .req_valid      (req_valid),
    .req_peer       (req_peer),
    .req_slot       (req_slot),
    .req_gen        (req_gen),
    .req_ready      (region_req_ready),
    .peer_open      (region_peer_open),
    .ack_valid      (ack_valid),
    .ack_peer       (ack_peer),
    .ack_slot       (ack_slot),
    .ack_gen        (ack_gen),
    .ack_ready      (region_ack_ready),
    .in_req_valid   (region_in_req_valid),
    .in_req_peer    (region_in_req_peer),
    .in_req_slot    (region_in_req_slot),
    .in_req_gen     (region_in_req_gen),
    .in_req_ready   (in_req_ready),
    .inbound_busy   (inbound_busy),
    .ack_in_valid   (region_ack_in_valid),
    .ack_in_peer    (region_ack_in_peer),
    .ack_in_slot    (region_ack_in_slot),
    .ack_in_gen     (region_ack_in_gen),
    .link_synced    (region_link_synced),
    .err_unexpected (region_err_unexpected),
    .idle           (region_idle_raw),
    .peer_tx_valid  (region_tx_valid),
    .peer_tx_flit   (region_tx_flit),
    .peer_tx_credit (peer_tx_credit),
    .peer_rx_valid  (peer_rx_valid),
    .peer_rx_flit   (peer_rx_flit),
    .peer_rx_credit (region_rx_credit)
  );

  // Clamps on every region output
  rsp_iso_clamp #(
    .WIDTH (FLIT_W + 2)
  ) u_clamp_port (
    .clamp_en (clamp_en),
    .data_in  ({region_tx_valid, region_tx_flit, region_rx_credit}),
    .data_out ({peer_tx_valid, peer_tx_flit, peer_rx_credit})
  );

  rsp_iso_clamp #(
    .WIDTH (4 + 2 * PEERS + 2 * (SLOT_W + 4))
  ) u_clamp_core (
    .clamp_en (clamp_en),
    .data_in  ({region_req_ready, region_peer_open, region_ack_ready,
                region_in_req_valid, region_in_req_peer, region_in_req_slot, region_in_req_gen,
                region_ack_in_valid, region_ack_in_peer, region_ack_in_slot, region_ack_in_gen,
                region_link_synced, region_err_unexpected, region_idle_raw}),
    .data_out ({req_ready, peer_open, ack_ready,
                in_req_valid, in_req_peer, in_req_slot, in_req_gen,
                ack_in_valid, ack_in_peer, ack_in_slot, ack_in_gen,
                link_synced, err_unexpected, region_idle})
  );

endmodule
