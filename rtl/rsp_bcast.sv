// Broadcast engine
// One flit a cycle goes into the TX queue, by priority: ACKs for inbound slots, MARK_ACK answers,
// MARKs after the link comes up, then REQs for promotion slots. RX flits are decoded into a
// two-entry buffer and handled in order, with REQs going to the collector's inbound slots and ACKs
// from a synchronized peer to the collector. A peer is synchronized once its MARK_ACK has arrived
// with the epoch of the last MARK sent to it. Until then its ACKs are dropped and REQs to it are
// held, as they are while four REQs to it are unacknowledged. A resynchronization after a peer
// wait time-out drops the REQs to that peer not yet queued and sends it a new MARK, which waits
// while an earlier MARK to that peer has not yet left through the port register.
module rsp_bcast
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
  output logic [PEERS-1:0]  link_synced,
  output logic              err_unexpected,
  output logic              idle,

  // TX queue, and the flit in the TX port register
  output logic              tx_push_valid,
  output logic [FLIT_W-1:0] tx_push_flit,
  input  logic              tx_push_ready,
  input  logic              tx_sent_valid,
  input  logic [1:0]        tx_sent_kind,
  input  logic [1:0]        tx_sent_destination,

  // RX queue
  input  logic              rx_head_valid,
  input  logic [FLIT_W-1:0] rx_head_flit,
  output logic              rx_pop
);

  localparam int MAX_UNACKED = 4;

  function automatic logic [1:0] peer_to_id(input logic [1:0] peer, input logic [1:0] own_id);
    return (peer >= own_id) ? peer + 2'd1 : peer;
  endfunction

  function automatic logic [FLIT_W-1:0] make_flit(
    input logic [1:0]        kind,
    input logic [1:0]        source,
    input logic [1:0]        destination,
    input logic [SLOT_W-1:0] slot,
    input logic              generation,
    input logic [7:0]        epoch
  );
    logic [FLIT_W-1:0] flit;
    flit = '0;
    flit[FL_TYPE_LSB +: 2] = kind;
    flit[FL_SRC_LSB +: 2] = source;
    flit[FL_DST_LSB +: 2] = destination;
    flit[FL_SLOT_LSB +: SLOT_W] = slot;
    flit[FL_GEN_BIT] = generation;
    flit[FL_EPOCH_LSB +: FL_EPOCH_W] = epoch;
    return flit;
  endfunction

  // RX decode
  // A flit with a reserved bit set, or an epoch on a REQ or ACK, is malformed and is flagged like
  // one for another chiplet.
  logic [1:0]        rx_kind;
  logic [1:0]        rx_source;
  logic [1:0]        rx_destination;
  logic [7:0]        rx_epoch;
  logic              rx_malformed;
  logic              rx_bad;
  logic [1:0]        rx_peer;

  assign rx_kind = rx_head_flit[FL_TYPE_LSB +: 2];
  assign rx_source = rx_head_flit[FL_SRC_LSB +: 2];
  assign rx_destination = rx_head_flit[FL_DST_LSB +: 2];
  assign rx_epoch = rx_head_flit[FL_EPOCH_LSB +: FL_EPOCH_W];
  assign rx_malformed = rx_head_flit[FL_GEN_BIT + 1] || (|rx_head_flit[FLIT_W-1:FL_EPOCH_LSB + FL_EPOCH_W])
                        || (!rx_kind[1] && (|rx_epoch));
  assign rx_bad = (rx_destination != cfg_chiplet_id) || (rx_source == cfg_chiplet_id) || rx_malformed;
  assign rx_peer = (rx_source > cfg_chiplet_id) ? rx_source - 2'd1 : rx_source;

  // RX buffer, main entry and skid entry
  logic              main_valid;
  logic [1:0]        main_kind;
  logic              main_bad;
  logic [1:0]        main_peer;
  logic [SLOT_W-1:0] main_slot;
  logic              main_gen;
  logic [7:0]        main_epoch;
  logic              skid_valid;
  logic [1:0]        skid_kind;
  logic              skid_bad;
  logic [1:0]        skid_peer;
  logic [SLOT_W-1:0] skid_slot;
  logic              skid_gen;
  logic [7:0]        skid_epoch;
  logic              main_take;

  assign rx_pop = rx_head_valid && !skid_valid;
  assign in_req_valid = main_valid && !main_bad && (main_kind == FLIT_REQ);
  assign in_req_peer = main_peer;
  assign in_req_slot = main_slot;
  assign in_req_gen = main_gen;
  assign main_take = main_valid && (!in_req_valid || in_req_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      main_kind <= '0;
      main_bad <= 1'b0;
      main_peer <= '0;
      main_slot <= '0;
      main_gen <= 1'b0;
      main_epoch <= '0;
      skid_valid <= 1'b0;
      skid_kind <= '0;
      skid_bad <= 1'b0;
      skid_peer <= '0;
      skid_slot <= '0;
      skid_gen <= 1'b0;
      skid_epoch <= '0;
    end else begin
      if (main_take || !main_valid) begin
        main_valid <= skid_valid || rx_pop;
        if (skid_valid) begin
          main_kind <= skid_kind;
          main_bad <= skid_bad;
          main_peer <= skid_peer;
          main_slot <= skid_slot;
          main_gen <= skid_gen;
          main_epoch <= skid_epoch;
          skid_valid <= 1'b0;
        end else if (rx_pop) begin
          main_kind <= rx_kind;
          main_bad <= rx_bad;
          main_peer <= rx_peer;
          main_slot <= rx_head_flit[FL_SLOT_LSB +: SLOT_W];
          main_gen <= rx_head_flit[FL_GEN_BIT];
          main_epoch <= rx_epoch;
        end
      end else if (rx_pop) begin
        skid_valid <= 1'b1;
        skid_kind <= rx_kind;
        skid_bad <= rx_bad;
        skid_peer <= rx_peer;
        skid_slot <= rx_head_flit[FL_SLOT_LSB +: SLOT_W];
        skid_gen <= rx_head_flit[FL_GEN_BIT];
        skid_epoch <= rx_epoch;
      end
    end
  end

  // Holding registers for the collector's REQ and ACK requests
  logic              req_hold_valid;
  logic [1:0]        req_hold_peer;
  logic [SLOT_W-1:0] req_hold_slot;
  logic              req_hold_gen;
  logic              ack_hold_valid;
  logic [1:0]        ack_hold_peer;
  logic [SLOT_W-1:0] ack_hold_slot;
  logic              ack_hold_gen;

  // TX selection
  logic [PEERS-1:0] inbound_busy_q;
  logic [PEERS-1:0] mark_pending;
  logic [PEERS-1:0] mark_queued;
  logic [PEERS-1:0] mark_ready;
  logic [PEERS-1:0] mark_sent;
  logic [7:0]       mark_epoch [PEERS];
  logic [PEERS-1:0] mark_ack_pending;
  logic [7:0]       mark_ack_epoch [PEERS];
  logic [PEERS-1:0] mark_ack_ready;
  logic [1:0]       mark_ack_pick;
  logic [1:0]       mark_pick;
  logic             push_ack;
  logic             push_mark_ack;
  logic             push_mark;
  logic             push_req;

  // A MARK_ACK waits until every inbound slot of that peer has handed over its ACK. An ACK in the
  // holding register goes out first, because it has priority. A MARK waits while the one before it
  // to the same peer is still in the TX queue, so a sleeping peer collects at most one.
  always_comb begin
    for (int k = 0; k < PEERS; k++) begin
      mark_ack_ready[k] = mark_ack_pending[k] && !inbound_busy_q[k];
      mark_ready[k] = mark_pending[k] && !mark_queued[k];
    end
    mark_ack_pick = 2'd0;
    mark_pick = 2'd0;
    for (int k = PEERS - 1; k >= 0; k--) begin
      if (mark_ack_ready[k]) begin
        mark_ack_pick = 2'(k);
      end
      if (mark_ready[k]) begin
        mark_pick = 2'(k);
      end
    end
  end

  assign push_ack = tx_push_ready && ack_hold_valid;
  assign push_mark_ack = tx_push_ready && !ack_hold_valid && (|mark_ack_ready);
  assign push_mark = tx_push_ready && !ack_hold_valid && !(|mark_ack_ready) && (|mark_ready);
  assign push_req = tx_push_ready && !ack_hold_valid && !(|mark_ack_ready) && !(|mark_ready)
                    && req_hold_valid;

  assign tx_push_valid = push_ack || push_mark_ack || push_mark || push_req;

  always_comb begin
    if (push_ack) begin
      tx_push_flit = make_flit(FLIT_ACK, cfg_chiplet_id, peer_to_id(ack_hold_peer, cfg_chiplet_id),
                               ack_hold_slot, ack_hold_gen, 8'd0);
    end else if (push_mark_ack) begin
      tx_push_flit = make_flit(FLIT_MARK_ACK, cfg_chiplet_id, peer_to_id(mark_ack_pick, cfg_chiplet_id),
                               '0, 1'b0, mark_ack_epoch[mark_ack_pick]);
    end else if (push_mark) begin
      tx_push_flit = make_flit(FLIT_MARK, cfg_chiplet_id, peer_to_id(mark_pick, cfg_chiplet_id),
                               '0, 1'b0, link_epoch);
    end else begin
      tx_push_flit = make_flit(FLIT_REQ, cfg_chiplet_id, peer_to_id(req_hold_peer, cfg_chiplet_id),
                               req_hold_slot, req_hold_gen, 8'd0);
    end
  end

  assign req_ready = !req_hold_valid || push_req;
  assign ack_ready = !ack_hold_valid || push_ack;

  // A REQ to a peer being resynchronized belongs to a slot that has given that peer up. It is
  // dropped unless it goes into the TX queue in this cycle, ahead of the new MARK.
  logic req_in_dropped;
  logic req_hold_dropped;

  always_comb begin
    req_in_dropped = 1'b0;
    req_hold_dropped = 1'b0;
    for (int k = 0; k < PEERS; k++) begin
      if (link_resync[k] && (req_peer == 2'(k))) begin
        req_in_dropped = 1'b1;
      end
      if (link_resync[k] && (req_hold_peer == 2'(k))) begin
        req_hold_dropped = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_hold_valid <= 1'b0;
      req_hold_peer <= '0;
      req_hold_slot <= '0;
      req_hold_gen <= 1'b0;
      ack_hold_valid <= 1'b0;
      ack_hold_peer <= '0;
      ack_hold_slot <= '0;
      ack_hold_gen <= 1'b0;
    end else begin
      if (req_valid && req_ready && !req_in_dropped) begin
        req_hold_valid <= 1'b1;
        req_hold_peer <= req_peer;
        req_hold_slot <= req_slot;
        req_hold_gen <= req_gen;
      end else if (push_req || req_hold_dropped) begin
        req_hold_valid <= 1'b0;
      end
      if (ack_valid && ack_ready) begin
        ack_hold_valid <= 1'b1;
        ack_hold_peer <= ack_peer;
        ack_hold_slot <= ack_slot;
        ack_hold_gen <= ack_gen;
      end else if (push_ack) begin
        ack_hold_valid <= 1'b0;
      end
    end
  end

  // Link synchronization and unacknowledged REQ counts
  logic             link_seen;
  logic [2:0]       unacked [PEERS];
  logic             main_synced;
  logic             main_unacked;
  logic             main_ack;
  logic             main_ack_counted;

  always_comb begin
    main_synced = 1'b0;
    main_unacked = 1'b0;
    for (int k = 0; k < PEERS; k++) begin
      if (main_peer == 2'(k)) begin
        main_synced = link_synced[k] && !link_resync[k];
        main_unacked = (unacked[k] != 3'd0);
      end
    end
  end

  assign main_ack = main_take && !main_bad && (main_kind == FLIT_ACK) && main_synced;
  assign main_ack_counted = main_ack && main_unacked;

  // The open flags are registered from the next count, so they equal a decode of the count itself.
  // The count restarts at zero with the MARK_ACK, since every ACK owed before it has been dropped.
  logic [PEERS-1:0] mark_ack_match;
  logic [PEERS-1:0] synced_next;
  logic [2:0]       unacked_next [PEERS];
  logic [PEERS-1:0] open_flag;

  always_comb begin
    for (int k = 0; k < PEERS; k++) begin
      mark_ack_match[k] = main_take && !main_bad && (main_kind == FLIT_MARK_ACK) && (main_peer == 2'(k))
                          && mark_sent[k] && (main_epoch == mark_epoch[k]);
      synced_next[k] = !link_resync[k] && (link_synced[k] || mark_ack_match[k]);
      if (mark_ack_match[k]) begin
        unacked_next[k] = '0;
      end else begin
        unacked_next[k] = unacked[k] + 3'(req_valid && req_ready && (req_peer == 2'(k)))
                          - 3'(main_ack_counted && (main_peer == 2'(k)));
      end
      peer_open[k] = link_en && open_flag[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_seen <= 1'b0;
      inbound_busy_q <= '0;
      mark_pending <= '0;
      mark_queued <= '0;
      mark_sent <= '0;
      mark_ack_pending <= '0;
      link_synced <= '0;
      open_flag <= '0;
      for (int k = 0; k < PEERS; k++) begin
        mark_epoch[k] <= '0;
        mark_ack_epoch[k] <= '0;
        unacked[k] <= '0;
      end
    end else begin
      link_seen <= link_en;
      inbound_busy_q <= inbound_busy;
      for (int k = 0; k < PEERS; k++) begin
        if ((link_en && !link_seen) || link_resync[k]) begin
          mark_pending[k] <= 1'b1;
          mark_sent[k] <= 1'b0;
        end else if (push_mark && (mark_pick == 2'(k))) begin
          mark_pending[k] <= 1'b0;
          mark_sent[k] <= 1'b1;
          mark_epoch[k] <= link_epoch;
        end
        if (push_mark && (mark_pick == 2'(k))) begin
          mark_queued[k] <= 1'b1;
        end else if (tx_sent_valid && (tx_sent_kind == FLIT_MARK)
                     && (tx_sent_destination == peer_to_id(2'(k), cfg_chiplet_id))) begin
          mark_queued[k] <= 1'b0;
        end
        if (main_take && !main_bad && (main_kind == FLIT_MARK) && (main_peer == 2'(k))) begin
          mark_ack_pending[k] <= 1'b1;
          mark_ack_epoch[k] <= main_epoch;
        end else if (push_mark_ack && (mark_ack_pick == 2'(k))) begin
          mark_ack_pending[k] <= 1'b0;
        end
        link_synced[k] <= synced_next[k];
        unacked[k] <= unacked_next[k];
        open_flag[k] <= synced_next[k] && (unacked_next[k] < 3'(MAX_UNACKED));
      end
    end
  end

  // Outputs to the collector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_in_valid <= 1'b0;
      ack_in_peer <= '0;
      ack_in_slot <= '0;
      ack_in_gen <= 1'b0;
      err_unexpected <= 1'b0;
    end else begin
      ack_in_valid <= main_ack_counted;
      ack_in_peer <= main_peer;
      ack_in_slot <= main_slot;
      ack_in_gen <= main_gen;
      err_unexpected <= main_take && (main_bad || (main_ack && !main_ack_counted));
    end
  end

  assign idle = !main_valid && !skid_valid && !req_hold_valid && !ack_hold_valid
                && !(|mark_ack_pending) && !(|mark_pending);

endmodule
