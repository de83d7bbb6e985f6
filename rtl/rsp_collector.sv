// Completion collector
// Each promotion slot runs its phases in the order of its kind. A local phase sends one numbered
// start to the partitions, and a peer phase sends one REQ per expected peer and waits for the ACKs
// of its generation. Each of the twelve inbound slots runs one flush-and-invalidate start for a
// peer's REQ and then asks the broadcast engine for the ACK. Since at most 28 starts are open at
// once, a start counts as reached when the oldest partition done number is 0 to 31 ahead of it
// (mod 64), and the slot leaves its wait in the first cycle this holds. When a peer wait times
// out, every slot that still waits for that peer gives it up in the next cycle, and the link to
// that peer is synchronized again with a new MARK, so that no late ACK can meet a later use of a
// slot.
module rsp_collector
  import rsp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Fence unit
  input  logic                      slot_start_valid,
  input  logic [SLOT_W-1:0]         slot_start_slot,
  input  logic [1:0]                slot_start_kind,
  output logic                      slot_done_valid,
  output logic [SLOT_W-1:0]         slot_done_slot,
  output logic [1:0]                slot_done_status,
  input  logic                      slot_done_ready,

  // Partition starts, through the band
  output logic                      prm_start_valid,
  output logic [START_W-1:0]        prm_start_num,
  output logic                      prm_start_inval,
  input  logic [PARTS*START_W-1:0]  prm_done_num,

  // Configuration
  input  logic [PEERS-1:0]          cfg_peer_mask,
  input  logic [15:0]               cfg_peer_timeout,

  // Power controller
  input  logic                      region_on,
  input  logic                      region_up,
  output logic                      drain_idle,

  // Broadcast engine
  output logic                      req_valid,
  output logic [1:0]                req_peer,
  output logic [SLOT_W-1:0]         req_slot,
  output logic                      req_gen,
  input  logic                      req_ready,
  input  logic [PEERS-1:0]          peer_open,
  output logic [PEERS-1:0]          link_resync,
  output logic                      ack_valid,
  output logic [1:0]                ack_peer,
  output logic [SLOT_W-1:0]         ack_slot,
  output logic                      ack_gen,
  input  logic                      ack_ready,
  input  logic                      in_req_valid,
  input  logic [1:0]                in_req_peer,
  input  logic [SLOT_W-1:0]         in_req_slot,
  input  logic                      in_req_gen,
  output logic                      in_req_ready,
  output logic [PEERS-1:0]          inbound_busy,
  input  logic                      ack_in_valid,
  input  logic [1:0]                ack_in_peer,
  input  logic [SLOT_W-1:0]         ack_in_slot,
  input  logic                      ack_in_gen,

  // Status and events
  output logic                      ev_inbound_done,
  output logic                      err_peer_timeout
);

  localparam int INBOUND = PEERS * INBOUND_PER_PEER;
  localparam int STARTERS = INBOUND + PROMO_SLOTS;
  localparam int INBOUND_W = $clog2(INBOUND);

  localparam logic [2:0] P_IDLE = 3'd0;
  localparam logic [2:0] P_START = 3'd1;
  localparam logic [2:0] P_LOCAL = 3'd2;
  localparam logic [2:0] P_PEER = 3'd3;
  localparam logic [2:0] P_DONE = 3'd4;

  localparam logic [1:0] I_IDLE = 2'd0;
  localparam logic [1:0] I_START = 2'd1;
  localparam logic [1:0] I_LOCAL = 2'd2;
  localparam logic [1:0] I_ACK = 2'd3;

  // Promotion slot state
  logic [2:0]         promo_state [PROMO_SLOTS];
  logic               promo_gen [PROMO_SLOTS];
  logic               promo_peer_next [PROMO_SLOTS];
  logic               promo_inval_last [PROMO_SLOTS];
  logic               promo_start_inval [PROMO_SLOTS];
  logic [START_W-1:0] promo_num [PROMO_SLOTS];
  logic [PEERS-1:0]   promo_expect [PROMO_SLOTS];
  logic [PEERS-1:0]   promo_sent [PROMO_SLOTS];
  logic               promo_lost [PROMO_SLOTS];
  logic               promo_local_only [PROMO_SLOTS];
  logic [15:0]        promo_deadline [PROMO_SLOTS];
  logic               promo_timer_on [PROMO_SLOTS];

  // Inbound slot state, peer k owns slots 4k to 4k+3
  logic [1:0]         in_state [INBOUND];
  logic [SLOT_W-1:0]  in_slot [INBOUND];
  logic               in_gen [INBOUND];
  logic [START_W-1:0] in_num [INBOUND];

  // Start numbering
  logic [START_W-1:0] last_num;
  logic [START_W-1:0] new_num;
  logic [STARTERS-1:0] start_req;
  logic [STARTERS-1:0] start_grant;
  logic               start_inval_sel;

  always_comb begin
    for (int j = 0; j < INBOUND; j++) begin
      start_req[j] = (in_state[j] == I_START);
    end
    for (int s = 0; s < PROMO_SLOTS; s++) begin
      start_req[INBOUND + s] = (promo_state[s] == P_START);
    end
  end

  // Start arbitration, registered
  // Inbound slots come first. A slot stops asking once granted, so none waits more than 28 cycles.
  // The slot granted in the last cycle still asks in this one and is masked out.
  logic [INBOUND-1:0]     in_start_open;
  logic [PROMO_SLOTS-1:0] promo_start_open;
  logic [STARTERS-1:0]    start_pick;

  assign in_start_open = start_req[INBOUND-1:0] & ~start_grant[INBOUND-1:0];
  assign promo_start_open = start_req[STARTERS-1:INBOUND] & ~start_grant[STARTERS-1:INBOUND];
  assign start_pick[INBOUND-1:0] = in_start_open & ~(in_start_open - INBOUND'(1));
  assign start_pick[STARTERS-1:INBOUND] = (|in_start_open) ? '0
                                          : (promo_start_open & ~(promo_start_open - PROMO_SLOTS'(1)));

  always_comb begin
    start_inval_sel = |start_grant[INBOUND-1:0];
    for (int s = 0; s < PROMO_SLOTS; s++) begin
      if (start_grant[INBOUND + s] && promo_start_inval[s]) begin
        start_inval_sel = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_grant <= '0;
      last_num <= '0;
      new_num <= START_W'(1);
      prm_start_valid <= 1'b0;
      prm_start_num <= '0;
      prm_start_inval <= 1'b0;
    end else begin
      start_grant <= start_pick;
      prm_start_valid <= |start_grant;
      if (|start_grant) begin
        last_num <= new_num;
        new_num <= new_num + START_W'(1);
        prm_start_num <= new_num;
        prm_start_inval <= start_inval_sel;
      end
    end
  end

  // Oldest partition done number
  // Each done number is judged by its distance behind the last number sent. The result is two
  // cycles old, which only delays a completion.
  logic [START_W-1:0] done_num [PARTS];
  logic [START_W-1:0] done_held [PARTS];
  logic [START_W-1:0] done_behind [PARTS];
  logic [START_W-1:0] oldest_done;
  logic [START_W-1:0] older_low;
  logic [START_W-1:0] older_high;
  logic [START_W-1:0] behind_low;
  logic [START_W-1:0] behind_high;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      done_num[p] = prm_done_num[p*START_W +: START_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTS; p++) begin
        done_held[p] <= '0;
        done_behind[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        done_held[p] <= done_num[p];
        done_behind[p] <= last_num - done_num[p];
      end
    end
  end

  always_comb begin
    older_low = (done_behind[1] > done_behind[0]) ? done_held[1] : done_held[0];
    behind_low = (done_behind[1] > done_behind[0]) ? done_behind[1] : done_behind[0];
    older_high = (done_behind[3] > done_behind[2]) ? done_held[3] : done_held[2];
    behind_high = (done_behind[3] > done_behind[2]) ? done_behind[3] : done_behind[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_done <= '0;
    end else begin
      oldest_done <= (behind_high > behind_low) ? older_high : older_low;
    end
  end

  // Peer wait time-out
  // A tick comes every 64 cycles. Each slot keeps the tick count at which its wait ends, which is
  // compared for equality, so it needs no counter of its own.
  logic [5:0]  prescale;
  logic [15:0] ticks;
  logic [15:0] deadline;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= '0;
      ticks <= '0;
    end else begin
      prescale <= prescale + 6'd1;
      if (&prescale) begin
        ticks <= ticks + 16'd1;
      end
    end
  end

  assign deadline = ticks + cfg_peer_timeout;

  // Peers timed out in this cycle, and given up by every slot in the next
  logic [PEERS-1:0] peer_timed_out;
  logic [PEERS-1:0] peer_given_up;

  // REQ selection, round robin over the slots, into an output register
  // The open flags are registered here to keep the region's wires out of the selection. They lag
  // the broadcast engine's count by one cycle, so the peer of the REQ in the output register and
  // the peer of the one handed over in the last cycle both count as closed. A peer given up is
  // closed for the two cycles before the broadcast engine's flag falls. Slots above the last pick
  // go first, which the mask register marks.
  logic [PEERS-1:0]       open_held;
  logic [PEERS-1:0]       handed;
  logic [PEERS-1:0]       open_now;
  logic [PROMO_SLOTS-1:0] req_want;
  logic [PEERS-1:0]       req_peers [PROMO_SLOTS];
  logic [1:0]             req_first_peer [PROMO_SLOTS];
  logic [PROMO_SLOTS-1:1] req_above;
  logic [PROMO_SLOTS-1:0] req_masked;
  logic [PROMO_SLOTS-1:0] req_from;
  logic [PROMO_SLOTS-1:0] req_onehot;
  logic [PROMO_SLOTS-1:1] req_after;
  logic                   req_seen;
  logic                   req_found;
  logic [SLOT_W-1:0]      req_pick;
  logic [1:0]             req_pick_peer;
  logic                   req_gen_pick;
  logic                   req_load;
  logic                   req_dropped;

  always_comb begin
    req_dropped = 1'b0;
    for (int k = 0; k < PEERS; k++) begin
      open_now[k] = open_held[k] && !handed[k] && !(req_valid && (req_peer == 2'(k)));
      if (req_valid && (req_peer == 2'(k)) && peer_given_up[k]) begin
        req_dropped = 1'b1;
      end
    end
    for (int s = 0; s < PROMO_SLOTS; s++) begin
      req_peers[s] = promo_expect[s] & ~promo_sent[s] & open_now;
      req_want[s] = (promo_state[s] == P_PEER) && (|req_peers[s]);
      req_first_peer[s] = req_peers[s][0] ? 2'd0 : (req_peers[s][1] ? 2'd1 : 2'd2);
    end
  end

  assign req_masked = req_want & {req_above, 1'b0};
  assign req_from = (|req_masked) ? req_masked : req_want;
  assign req_onehot = req_from & ~(req_from - PROMO_SLOTS'(1));
  assign req_found = |req_want;

  always_comb begin
    req_pick = '0;
    req_pick_peer = '0;
    req_gen_pick = 1'b0;
    for (int s = 0; s < PROMO_SLOTS; s++) begin
      if (req_onehot[s]) begin
        req_pick = req_pick | SLOT_W'(s);
        req_pick_peer = req_pick_peer | req_first_peer[s];
        req_gen_pick = req_gen_pick | promo_gen[s];
      end
    end
    req_seen = req_onehot[0];
    for (int s = 1; s < PROMO_SLOTS; s++) begin
      req_after[s] = req_seen;
      req_seen = req_seen | req_onehot[s];
    end
  end

  assign req_load = region_on && req_found && (!req_valid || req_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_held <= '0;
      handed <= '0;
    end else begin
      open_held <= peer_open & ~peer_timed_out & ~peer_given_up;
      for (int k = 0; k < PEERS; k++) begin
        handed[k] <= req_valid && req_ready && (req_peer == 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_above <= '0;
      req_valid <= 1'b0;
      req_peer <= '0;
      req_slot <= '0;
      req_gen <= 1'b0;
    end else if (!region_up) begin
      req_valid <= 1'b0;
    end else if (req_load) begin
      req_above <= req_after;
      req_valid <= 1'b1;
      req_peer <= req_pick_peer;
      req_slot <= req_pick;
      req_gen <= req_gen_pick;
    end else if (req_ready || req_dropped) begin
      req_valid <= 1'b0;
    end
  end

  // ACK requests for inbound slots
  logic [INBOUND-1:0]   ack_want;
  logic [INBOUND_W-1:0] ack_pick;

  always_comb begin
    ack_pick = '0;
    for (int j = INBOUND - 1; j >= 0; j--) begin
      ack_want[j] = (in_state[j] == I_ACK);
      if (in_state[j] == I_ACK) begin
        ack_pick = INBOUND_W'(j);
      end
    end
  end

  assign ack_valid = region_up && (|ack_want);
  assign ack_peer = 2'(ack_pick / INBOUND_PER_PEER);
  assign ack_slot = in_slot[ack_pick];
  assign ack_gen = in_gen[ack_pick];

  // Inbound slot allocation
  logic [INBOUND-1:0]          in_free;
  logic [INBOUND_PER_PEER-1:0] peer_free;
  logic [INBOUND_W-1:0]        alloc_pick;

  always_comb begin
    for (int j = 0; j < INBOUND; j++) begin
      in_free[j] = (in_state[j] == I_IDLE);
    end
    peer_free = '0;
    for (int k = 0; k < PEERS; k++) begin
      inbound_busy[k] = ~&in_free[k*INBOUND_PER_PEER +: INBOUND_PER_PEER];
      if (in_req_peer == 2'(k)) begin
        peer_free = in_free[k*INBOUND_PER_PEER +: INBOUND_PER_PEER];
      end
    end
  end

  assign in_req_ready = |peer_free;

  always_comb begin
    alloc_pick = '0;
    for (int i = INBOUND_PER_PEER - 1; i >= 0; i--) begin
      if (peer_free[i]) begin
        alloc_pick = INBOUND_W'(in_req_peer) * INBOUND_W'(INBOUND_PER_PEER) + INBOUND_W'(i);
      end
    end
  end

  // Local phase reached
  logic [PROMO_SLOTS-1:0] promo_reached;
  logic [INBOUND-1:0]     in_reached;
  logic [START_W-1:0]     promo_ahead [PROMO_SLOTS];
  logic [START_W-1:0]     in_ahead [INBOUND];

  always_comb begin
    for (int s = 0; s < PROMO_SLOTS; s++) begin
      promo_ahead[s] = oldest_done - promo_num[s];
      promo_reached[s] = ~promo_ahead[s][START_W-1];
    end
    for (int j = 0; j < INBOUND; j++) begin
      in_ahead[j] = oldest_done - in_num[j];
      in_reached[j] = ~in_ahead[j][START_W-1];
    end
  end

  // Inbound slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < INBOUND; j++) begin
        in_state[j] <= I_IDLE;
        in_slot[j] <= '0;
        in_gen[j] <= 1'b0;
        in_num[j] <= '0;
      end
    end else begin
      for (int j = 0; j < INBOUND; j++) begin
        case (in_state[j])
          I_IDLE: begin
            if (in_req_valid && in_req_ready && (alloc_pick == INBOUND_W'(j))) begin
              in_state[j] <= I_START;
              in_slot[j] <= in_req_slot;
              in_gen[j] <= in_req_gen;
            end
          end
          I_START: begin
            if (start_grant[j]) begin
              in_state[j] <= I_LOCAL;
              in_num[j] <= new_num;
            end
          end
          I_LOCAL: begin
            if (in_reached[j]) begin
              in_state[j] <= I_ACK;
            end
          end
          default: begin
            // The ACK is dropped when the link is down, since the region holds no queue for it.
            if (!region_up) begin
              in_state[j] <= I_IDLE;
            end else if (ack_ready && (ack_pick == INBOUND_W'(j))) begin
              in_state[j] <= I_IDLE;
            end
          end
        endcase
      end
    end
  end

  // Peer phase of each promotion slot
  logic [PEERS-1:0] ack_hit [PROMO_SLOTS];
  logic [PEERS-1:0] req_hit [PROMO_SLOTS];
  logic [PEERS-1:0] unsent_drop [PROMO_SLOTS];
  logic [PEERS-1:0] expect_live [PROMO_SLOTS];
  logic [PEERS-1:0] given_up [PROMO_SLOTS];
  logic [PEERS-1:0] expect_left [PROMO_SLOTS];
  logic [PROMO_SLOTS-1:0] promo_timed_out;

  always_comb begin
    peer_timed_out = '0;
    for (int s = 0; s < PROMO_SLOTS; s++) begin
      for (int k = 0; k < PEERS; k++) begin
        ack_hit[s][k] = ack_in_valid && (ack_in_slot == SLOT_W'(s)) && (ack_in_peer == 2'(k))
                        && (ack_in_gen == promo_gen[s]) && promo_sent[s][k];
        req_hit[s][k] = req_load && req_onehot[s] && (req_first_peer[s] == 2'(k));
      end
      unsent_drop[s] = region_on ? '0 : (promo_expect[s] & ~promo_sent[s]);
      expect_live[s] = promo_expect[s] & ~ack_hit[s] & ~unsent_drop[s];
      given_up[s] = expect_live[s] & peer_given_up;
      expect_left[s] = expect_live[s] & ~peer_given_up;
      promo_timed_out[s] = promo_timer_on[s] && (promo_deadline[s] == ticks) && (|expect_left[s]);
      if (promo_timed_out[s]) begin
        peer_timed_out = peer_timed_out | expect_left[s];
      end
    end
  end

  // Give-up and link resynchronization
  // A peer is given up for every slot at once and gets a new MARK, because a REQ given up may still
  // be answered. This is also done while the link still waits for its MARK_ACK, since that MARK or
  // its answer may have been lost in the peer's power-down.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_given_up <= '0;
      link_resync <= '0;
    end else begin
      peer_given_up <= peer_timed_out;
      link_resync <= peer_timed_out;
    end
  end

  // Completion output register, loaded only while empty, round robin over the slots
  logic [PROMO_SLOTS-1:0] done_want;
  logic [PROMO_SLOTS-1:1] done_above;
  logic [PROMO_SLOTS-1:0] done_masked;
  logic [PROMO_SLOTS-1:0] done_from;
  logic [PROMO_SLOTS-1:0] done_onehot;
  logic [PROMO_SLOTS-1:1] done_after;
  logic                   done_seen;
  logic [SLOT_W-1:0]      done_pick;
  logic                   done_lost;
  logic                   done_local_only;
  logic                   done_load;

  always_comb begin
    for (int s = 0; s < PROMO_SLOTS; s++) begin
      done_want[s] = (promo_state[s] == P_DONE);
    end
  end

  assign done_masked = done_want & {done_above, 1'b0};
  assign done_from = (|done_masked) ? done_masked : done_want;
  assign done_onehot = done_from & ~(done_from - PROMO_SLOTS'(1));
  assign done_load = (|done_want) && !slot_done_valid;

  always_comb begin
    done_pick = '0;
    done_lost = 1'b0;
    done_local_only = 1'b0;
    for (int s = 0; s < PROMO_SLOTS; s++) begin
      if (done_onehot[s]) begin
        done_pick = done_pick | SLOT_W'(s);
        done_lost = done_lost | promo_lost[s];
        done_local_only = done_local_only | promo_local_only[s];
      end
    end
    done_seen = done_onehot[0];
    for (int s = 1; s < PROMO_SLOTS; s++) begin
      done_after[s] = done_seen;
      done_seen = done_seen | done_onehot[s];
    end
  end

  // Promotion slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < PROMO_SLOTS; s++) begin
        promo_state[s] <= P_IDLE;
        promo_gen[s] <= 1'b0;
        promo_peer_next[s] <= 1'b0;
        promo_inval_last[s] <= 1'b0;
        promo_start_inval[s] <= 1'b0;
        promo_num[s] <= '0;
        promo_expect[s] <= '0;
        promo_sent[s] <= '0;
        promo_lost[s] <= 1'b0;
        promo_local_only[s] <= 1'b0;
        promo_deadline[s] <= '0;
        promo_timer_on[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < PROMO_SLOTS; s++) begin
        case (promo_state[s])
          P_IDLE: begin
            if (slot_start_valid && (slot_start_slot == SLOT_W'(s))) begin
              promo_gen[s] <= ~promo_gen[s];
              promo_lost[s] <= 1'b0;
              promo_start_inval[s] <= 1'b0;
              promo_sent[s] <= '0;
              if (slot_start_kind == KIND_ACQUIRE) begin
                promo_state[s] <= P_PEER;
                promo_peer_next[s] <= 1'b0;
                promo_inval_last[s] <= 1'b1;
                promo_expect[s] <= region_on ? cfg_peer_mask : '0;
                promo_local_only[s] <= !region_on;
                promo_deadline[s] <= deadline;
                promo_timer_on[s] <= |cfg_peer_timeout;
              end else begin
                promo_state[s] <= P_START;
                promo_peer_next[s] <= 1'b1;
                promo_inval_last[s] <= (slot_start_kind != KIND_RELEASE);
                promo_local_only[s] <= 1'b0;
              end
            end
          end
          P_START: begin
            if (start_grant[INBOUND + s]) begin
              promo_state[s] <= P_LOCAL;
              promo_num[s] <= new_num;
            end
          end
          P_LOCAL: begin
            if (promo_reached[s]) begin
              if (promo_peer_next[s]) begin
                promo_state[s] <= P_PEER;
                promo_peer_next[s] <= 1'b0;
                promo_expect[s] <= region_on ? cfg_peer_mask : '0;
                promo_sent[s] <= '0;
                promo_local_only[s] <= promo_local_only[s] || !region_on;
                promo_deadline[s] <= deadline;
                promo_timer_on[s] <= |cfg_peer_timeout;
              end else begin
                promo_state[s] <= P_DONE;
              end
            end
          end
          P_PEER: begin
            promo_sent[s] <= promo_sent[s] | req_hit[s];
            if (|unsent_drop[s]) begin
              promo_local_only[s] <= 1'b1;
            end
            if ((!region_up && (|expect_left[s])) || (|given_up[s])) begin
              promo_lost[s] <= 1'b1;
            end
            if (!region_up) begin
              promo_expect[s] <= '0;
            end else begin
              promo_expect[s] <= expect_left[s];
            end
            if (!region_up || (expect_left[s] == '0)) begin
              if (promo_inval_last[s]) begin
                promo_state[s] <= P_START;
                promo_start_inval[s] <= 1'b1;
                promo_inval_last[s] <= 1'b0;
              end else begin
                promo_state[s] <= P_DONE;
              end
            end
          end
          default: begin
            if (done_load && done_onehot[s]) begin
              promo_state[s] <= P_IDLE;
            end
          end
        endcase
      end
    end
  end

  // Completion to the fence unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_done_valid <= 1'b0;
      slot_done_slot <= '0;
      slot_done_status <= STATUS_DONE;
      done_above <= '0;
    end else if (done_load) begin
      slot_done_valid <= 1'b1;
      slot_done_slot <= done_pick;
      done_above <= done_after;
      if (done_lost) begin
        slot_done_status <= STATUS_PEER_LOST;
      end else if (done_local_only) begin
        slot_done_status <= STATUS_LOCAL_ONLY;
      end else begin
        slot_done_status <= STATUS_DONE;
      end
    end else if (slot_done_ready) begin
      slot_done_valid <= 1'b0;
    end
  end

  // Drain status and events
  logic promo_peer_waiting;

  always_comb begin
    promo_peer_waiting = 1'b0;
    for (int s = 0; s < PROMO_SLOTS; s++) begin
      if ((promo_state[s] == P_PEER) && (|(promo_expect[s] & promo_sent[s]))) begin
        promo_peer_waiting = 1'b1;
      end
    end
  end

  // Combinational, so that an inbound REQ taken in this cycle already counts in the next.
  assign drain_idle = !promo_peer_waiting && !(|inbound_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_inbound_done <= 1'b0;
      err_peer_timeout <= 1'b0;
    end else begin
      ev_inbound_done <= ack_valid && ack_ready;
      err_peer_timeout <= |promo_timed_out;
    end
  end

endmodule
