// Switched peer region on VDD_PEER: broadcast engine, TX and RX queues, port staging
module rsp_peer_region
  import rsp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0]        cfg_chiplet_id,
  input  logic              link_en,
  input  logic [7:0]        link_epoch,
  input  logic [PEERS-1:0]  link_resync,

  // Collector
  input  logic              req_valid,
  input  logic [1:0]        req_peer,
  input  logic [SLOT_W-1:0] req_slot,
  input  logic              req_gen,
  output logic              req_ready,
  output logic [PEERS-1:0]  peer_open,
  input  logic              ack_valid,
  input  logic [1:0]        ack_peer,
  input  logic [SLOT_W-1:0] ack_slot,
  input  logic              ack_gen,
  output logic              ack_ready,
  output logic              in_req_valid,
  output logic [1:0]        in_req_peer,
  output logic [SLOT_W-1:0] in_req_slot,
  output logic              in_req_gen,
  input  logic              in_req_ready,
  input  logic [PEERS-1:0]  inbound_busy,
  output logic              ack_in_valid,
  output logic [1:0]        ack_in_peer,
  output logic [SLOT_W-1:0] ack_in_slot,
  output logic              ack_in_gen,

  // Status
  output logic [PEERS-1:0]  link_synced,
  output logic              err_unexpected,
  output logic              idle,

  // Die-to-die adapter
  output logic              peer_tx_valid,
  output logic [FLIT_W-1:0] peer_tx_flit,
  input  logic              peer_tx_credit,
  input  logic              peer_rx_valid,
  input  logic [FLIT_W-1:0] peer_rx_flit,
  output logic              peer_rx_credit
);

  logic              tx_push_valid;
  logic [FLIT_W-1:0] tx_push_flit;
  logic              tx_push_ready;
  logic              tx_head_valid;
  logic [FLIT_W-1:0] tx_head_flit;
  logic              tx_pop;
  logic              tx_empty;
  logic              rx_push_valid;
  logic [FLIT_W-1:0] rx_push_flit;
  logic              rx_push_ready;
  logic              rx_head_valid;
  logic [FLIT_W-1:0] rx_head_flit;
  logic              rx_pop;
  logic              rx_empty;
  logic              bcast_idle;
  logic              stage_idle;

  rsp_bcast u_bcast (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_chiplet_id      (cfg_chiplet_id),
    .link_en             (link_en),
    .link_epoch          (link_epoch),
    .link_resync         (link_resync),
    .req_valid           (req_valid),
    .req_peer            (req_peer),
    .req_slot            (req_slot),
    .req_gen             (req_gen),
    .req_ready           (req_ready),
    .peer_open           (peer_open),
    .ack_valid           (ack_valid),
    .ack_peer            (ack_peer),
    .ack_slot            (ack_slot),
    .ack_gen             (ack_gen),
    .ack_ready           (ack_ready),
    .in_req_valid        (in_req_valid),
    .in_req_peer         (in_req_peer),
    .in_req_slot         (in_req_slot),
    .in_req_gen          (in_req_gen),
    .in_req_ready        (in_req_ready),
    .inbound_busy        (inbound_busy),
    .ack_in_valid        (ack_in_valid),
    .ack_in_peer         (ack_in_peer),
    .ack_in_slot         (ack_in_slot),
    .ack_in_gen          (ack_in_gen),
    .link_synced         (link_synced),
    .err_unexpected      (err_unexpected),
    .idle                (bcast_idle),
    .tx_push_valid       (tx_push_valid),
    .tx_push_flit        (tx_push_flit),
    .tx_push_ready       (tx_push_ready),
    .tx_sent_valid       (peer_tx_valid),
    .tx_sent_kind        (peer_tx_flit[FL_TYPE_LSB +: 2]),
    .tx_sent_destination (peer_tx_flit[FL_DST_LSB +: 2]),
    .rx_head_valid       (rx_head_valid),
    .rx_head_flit        (rx_head_flit),
    .rx_pop              (rx_pop)
  );

  rsp_peer_queue u_tx_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid (tx_push_valid),
    .push_flit  (tx_push_flit),
    .push_ready (tx_push_ready),
    .head_valid (tx_head_valid),
    .head_flit  (tx_head_flit),
    .pop        (tx_pop),
    .empty      (tx_empty)
  );

  rsp_peer_queue u_rx_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid (rx_push_valid),
    .push_flit  (rx_push_flit),
    .push_ready (rx_push_ready),
    .head_valid (rx_head_valid),
    .head_flit  (rx_head_flit),
    .pop        (rx_pop),
    .empty      (rx_empty)
  );

  rsp_flit_stage u_stage (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_en        (link_en),
    .tx_head_valid  (tx_head_valid),
    .tx_head_flit   (tx_head_flit),
    .tx_pop         (tx_pop),
    .peer_tx_valid  (peer_tx_valid),
    .peer_tx_flit   (peer_tx_flit),
    .peer_tx_credit (peer_tx_credit),
    .peer_rx_valid  (peer_rx_valid),
    .peer_rx_flit   (peer_rx_flit),
    .peer_rx_credit (peer_rx_credit),
    .rx_push_valid  (rx_push_valid),
    .rx_push_flit   (rx_push_flit),
    .rx_freed       (rx_pop),
    .idle           (stage_idle)
  );

  assign idle = bcast_idle && tx_empty && rx_empty && stage_idle;

`ifndef SYNTHESIS
  // Checks, from the first reset on
  // The count has an initial value, which simulation keeps from a random start state. It arms the
  // checks only after eight cycles of reset, longer than any reset pipeline that starts at random.
  // Synthesis leaves the checks out, so no check-only register reaches the netlist.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] reset_cycles = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst_n && !reset_cycles[3]) begin
      reset_cycles <= '0;
    end else if (!reset_cycles[3]) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  // The adapter never sends beyond the credits returned, so the RX queue always has room.
  always_ff @(posedge clk) begin
    if (reset_cycles[3] && rst_n && rx_push_valid) begin
      assert (rx_push_ready);
    end
  end
`endif

endmodule
