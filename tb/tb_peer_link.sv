// Model of the die-to-die adapter and the three peer chiplets
module tb_peer_link
  import rsp_pkg::*;
  import rsp_tb_pkg::*;
(
  input  logic              clk_l2,
  input  logic              l2_live,
  input  logic              l2_in_reset,
  input  logic              shift_window,

  input  logic              peer_tx_valid,
  input  logic [FLIT_W-1:0] peer_tx_flit,
  output logic              peer_tx_credit,
  output logic              peer_rx_valid,
  output logic [FLIT_W-1:0] peer_rx_flit,
  input  logic              peer_rx_credit,
  input  logic              peer_link_en
);

  typedef struct packed {
    logic [63:0] due;
    logic [63:0] order;
    logic [3:0]  slot;
    logic        gen;
  } answer_t;

  // Adapter state
  // Queued flits keep their low 32 bits and the rest of a flit is zero. A
  // queued entry with bit 31 set stands for its low 20 bits plus the one
  // reserved flit bit whose index is in bits 30:24.
  logic [31:0] tx_buffer[$];
  int tx_credits_held;
  int tx_credits_owed;
  int rx_credits;
  int last_rx_credits;
  bit link;
  int rr_next;
  int delivering;

  // Peer state
  tb_fifo #(32) out_queue[PEERS];
  tb_fifo #($bits(answer_t)) answers[PEERS];
  longint req_order[PEERS];
  tb_fifo #(72) marks_held[PEERS];
  logic [7:0] own_mark_epoch[PEERS];
  bit own_mark_out[PEERS];
  longint own_mark_delivered[PEERS];
  logic [7:0] own_mark_next[PEERS];
  bit mine_out[PEERS][PROMO_SLOTS];
  int mine_open[PEERS];
  bit mine_gen[PEERS][PROMO_SLOTS];
  longint mine_delivered[PEERS][PROMO_SLOTS];
  logic [7:0] dut_epoch[PEERS];
  bit dut_marked[PEERS];
  bit epoch_known[PEERS];
  bit mark_credit[PEERS];

  // Counters read by the runs
  int reqs_sent[PEERS];
  int acks_received[PEERS];
  int inbound_sent[PEERS];
  int inbound_acked[PEERS];
  int inbound_lost;
  int marks_seen;
  int acks_unsynced;
  int resync_marks;
  int peer_marks_answered;
  int mark_acks_seen;
  int link_rises;
  int unanswered_max;
  int tx_flits;
  int rx_flits;
  int strays_sent;
  int strays_delivered;
  longint last_mark[PEERS];

  function automatic logic [FLIT_W-1:0] make_flit(logic [1:0] kind, logic [1:0] source, logic [1:0] dest,
                                                  logic [3:0] slot, logic gen, logic [7:0] epoch);
    logic [FLIT_W-1:0] flit = '0;
    flit[FL_TYPE_LSB+:2] = kind;
    flit[FL_SRC_LSB+:2] = source;
    flit[FL_DST_LSB+:2] = dest;
    flit[FL_SLOT_LSB+:SLOT_W] = slot;
    flit[FL_GEN_BIT] = gen;
    flit[FL_EPOCH_LSB+:FL_EPOCH_W] = epoch;
    return flit;
  endfunction

  function automatic void clear_all();
    tx_buffer.delete();
    tx_credits_held = 0;
    tx_credits_owed = 0;
    rx_credits = 0;
    last_rx_credits = 0;
    link = 1'b0;
    rr_next = 0;
    delivering = -1;
    inbound_lost = 0;
    marks_seen = 0;
    acks_unsynced = 0;
    resync_marks = 0;
    peer_marks_answered = 0;
    mark_acks_seen = 0;
    link_rises = 0;
    unanswered_max = 0;
    tx_flits = 0;
    rx_flits = 0;
    strays_sent = 0;
    strays_delivered = 0;
    for (int p = 0; p < PEERS; p++) begin
      out_queue[p].clear();
      answers[p].clear();
      req_order[p] = 0;
      marks_held[p].clear();
      own_mark_out[p] = 1'b0;
      own_mark_delivered[p] = -1;
      own_mark_next[p] = 8'(17 * p + 3);
      last_mark[p] = -1;
      own_mark_epoch[p] = '0;
      dut_epoch[p] = '0;
      dut_marked[p] = 1'b0;
      epoch_known[p] = 1'b0;
      mark_credit[p] = 1'b0;
      reqs_sent[p] = 0;
      acks_received[p] = 0;
      inbound_sent[p] = 0;
      inbound_acked[p] = 0;
      mine_open[p] = 0;
      for (int s = 0; s < PROMO_SLOTS; s++) begin
        mine_out[p][s] = 1'b0;
        mine_gen[p][s] = 1'b0;
        mine_delivered[p][s] = -1;
      end
    end
  endfunction

  function automatic int outstanding_mine(int p);
    return mine_open[p];
  endfunction

  function automatic bit peer_reqs_queued();
    for (int p = 0; p < PEERS; p++)
      for (int i = 0; i < out_queue[p].size(); i++) begin
        logic [31:0] flit = out_queue[p].at(i);
        if (flit[FL_TYPE_LSB+:2] == FLIT_REQ)
          return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic int inbound_open();
    return mine_open[0] + mine_open[1] + mine_open[2];
  endfunction

  // REQs of the peers that the DUT will never answer: at an L2 reset, or at
  // the end of a drain that timed out
  function automatic int drop_inbound();
    int lost = 0;
    for (int p = 0; p < PEERS; p++)
      for (int s = 0; s < PROMO_SLOTS; s++)
        if (mine_out[p][s] && mine_delivered[p][s] >= 0) begin
          mine_out[p][s] = 1'b0;
          mine_open[p]--;
          lost++;
        end
    return lost;
  endfunction

  // A flit that a faulty peer sends, queued behind its others
  function automatic void inject(int p, logic [1:0] kind, logic [3:0] slot, logic gen, bit reserved);
    logic [FLIT_W-1:0] flit;
    flit = make_flit(kind, peer_chiplet(p), own_id, slot, gen, 8'd0);
    flit[11] = reserved;
    out_queue[p].push(32'(flit));
  endfunction

  // A REQ of peer p on the first slot it has free
  function automatic void send_req(int p);
    for (int slot = 0; slot < PROMO_SLOTS; slot++)
      if (!mine_out[p][slot]) begin
        mine_out[p][slot] = 1'b1;
        mine_open[p]++;
        mine_gen[p][slot] = !mine_gen[p][slot];
        mine_delivered[p][slot] = -1;
        out_queue[p].push(32'(make_flit(FLIT_REQ, peer_chiplet(p), own_id, 4'(slot), mine_gen[p][slot], 8'd0)));
        inbound_sent[p]++;
        return;
      end
    fail($sformatf("peer %0d has no free slot for a REQ", p));
  endfunction

  // A flit with one reserved bit set, anywhere in the 128
  function automatic void inject_stray(int p, logic [1:0] kind, logic [3:0] slot, logic gen, int stray_bit);
    logic [31:0] entry;
    entry = 32'(make_flit(kind, peer_chiplet(p), own_id, slot, gen, 8'd0));
    entry[31] = 1'b1;
    entry[30:24] = 7'(stray_bit);
    out_queue[p].push(entry);
    strays_sent++;
  endfunction

  function automatic logic [FLIT_W-1:0] expand(logic [31:0] entry);
    logic [FLIT_W-1:0] flit;
    if (!entry[31])
      return FLIT_W'(entry);
    flit = FLIT_W'(entry[19:0]);
    flit[entry[30:24]] = 1'b1;
    return flit;
  endfunction

  // An L2 reset starts the link epochs again
  function automatic void l2_reset();
    for (int p = 0; p < PEERS; p++) begin
      epoch_known[p] = 1'b0;
      mark_credit[p] = 1'b0;
    end
  endfunction

  // A REQ of ours at the peer: the answer comes after the peer's own flush
  function automatic void peer_takes_req(int p, logic [FLIT_W-1:0] flit);
    answer_t answer;
    if (peer_mode[p] == PEER_DROP)
      return;
    answer.slot = flit[FL_SLOT_LSB+:SLOT_W];
    answer.gen = flit[FL_GEN_BIT];
    answer.order = 64'(req_order[p]);
    req_order[p]++;
    if (peer_mode[p] == PEER_SILENT)
      answer.due = 64'h7fff_ffff_ffff_ffff;
    else
      answer.due = 64'(l2_cycle + rnd_range(peer_delay_min[p], peer_delay_max[p]));
    answers[p].push(answer);
  endfunction

  // Every MARK is kept with the number of REQs taken before it
  function automatic void peer_takes_mark(int p, logic [FLIT_W-1:0] flit);
    marks_held[p].push({64'(req_order[p]), flit[FL_EPOCH_LSB+:FL_EPOCH_W]});
  endfunction

  // The peer answers due REQs, and answers its MARKs in order, each only after
  // the ACK of every REQ it took before that MARK has been sent. A run can
  // hold MARKs unanswered through mark_answers.
  function automatic void peer_step(int p);
    longint oldest = -1;
    for (int i = 0; i < answers[p].size(); i++) begin
      answer_t answer;
      answer = answer_t'(answers[p].at(i));
      if (longint'(answer.due) <= l2_cycle) begin
        out_queue[p].push(32'(make_flit(FLIT_ACK, peer_chiplet(p), own_id, answer.slot, answer.gen, 8'd0)));
        answers[p].remove(i);
        i--;
      end else if (oldest < 0 || longint'(answer.order) < oldest)
        oldest = longint'(answer.order);
    end
    while (marks_held[p].size() > 0 && mark_answers[p] != 0) begin
      logic [71:0] mark;
      mark = marks_held[p].head();
      if (oldest >= 0 && oldest < longint'(mark[71:8]))
        break;
      void'(marks_held[p].pop());
      out_queue[p].push(32'(make_flit(FLIT_MARK_ACK, peer_chiplet(p), own_id, 4'd0, 1'b0, mark[7:0])));
      if (mark_answers[p] > 0)
        mark_answers[p]--;
    end

    // New REQs of the peer, at most four outstanding to us
    if (link && peer_req_pct[p] > 0 && outstanding_mine(p) < 4 && chance(peer_req_pct[p])) begin
      int slot = int'(rnd() % PROMO_SLOTS);
      if (!mine_out[p][slot]) begin
        mine_out[p][slot] = 1'b1;
        mine_open[p]++;
        mine_gen[p][slot] = !mine_gen[p][slot];
        mine_delivered[p][slot] = -1;
        out_queue[p].push(32'(make_flit(FLIT_REQ, peer_chiplet(p), own_id, 4'(slot), mine_gen[p][slot], 8'd0)));
        inbound_sent[p]++;
      end
    end
    if (link && peer_mark_pct > 0 && !own_mark_out[p] && chance(peer_mark_pct)) begin
      own_mark_out[p] = 1'b1;
      own_mark_epoch[p] = own_mark_next[p];
      own_mark_next[p]++;
      own_mark_delivered[p] = -1;
      out_queue[p].push(32'(make_flit(FLIT_MARK, peer_chiplet(p), own_id, 4'd0, 1'b0, own_mark_epoch[p])));
    end
  endfunction

  // A flit that the DUT sent
  function automatic void dut_sent(logic [FLIT_W-1:0] flit);
    logic [1:0] kind = flit[FL_TYPE_LSB+:2];
    logic [1:0] source = flit[FL_SRC_LSB+:2];
    logic [1:0] dest = flit[FL_DST_LSB+:2];
    int slot = int'(flit[FL_SLOT_LSB+:SLOT_W]);
    int gen = int'(flit[FL_GEN_BIT]);
    logic [7:0] epoch = flit[FL_EPOCH_LSB+:FL_EPOCH_W];
    int k;
    if (source != own_id || dest == own_id)
      fail($sformatf("flit from chiplet %0d to %0d, own id %0d", source, dest, own_id));
    if (flit[11] != 1'b0 || flit[FLIT_W-1:20] != '0)
      fail($sformatf("flit with nonzero reserved bits: %032x", flit));
    if ((kind == FLIT_REQ || kind == FLIT_ACK) && epoch != 8'd0)
      fail("REQ or ACK flit with a nonzero epoch");
    if ((kind == FLIT_MARK || kind == FLIT_MARK_ACK) && flit[10:6] != 5'd0)
      fail("MARK or MARK_ACK flit with a nonzero slot or generation");
    k = peer_index(dest);
    if (k < 0 || k >= PEERS)
      return;
    case (kind)
      FLIT_REQ: begin
        int key = model.req_key(k, slot, gen);
        if (!peer_mask[k])
          fail($sformatf("REQ to peer index %0d, which CTRL.peer_mask leaves out", k));
        // Specification, Broadcast engine: link synchronization
        if (!dut_marked[k] || !model.synced[k])
          fail($sformatf("REQ to peer index %0d before its MARK_ACK arrived", k));
        if (model.unanswered[k] >= 4)
          fail($sformatf("fifth unanswered REQ to peer index %0d", k));
        if (model.req_out.exists(key))
          fail($sformatf("second REQ of slot %0d generation %0d to peer index %0d before its ACK", slot, gen, k));
        model.count_req(k, 1);
        if (model.unanswered[k] > unanswered_max)
          unanswered_max = model.unanswered[k];
        model.req_sent(key, l2_cycle);
        reqs_sent[k]++;
        attribute_req(k, slot, gen);
      end
      FLIT_ACK: begin
        int key = k * 32 + slot * 2 + gen;
        if (!mine_out[k][slot] || int'(mine_gen[k][slot]) != gen || mine_delivered[k][slot] < 0)
          fail($sformatf("ACK to peer index %0d for slot %0d generation %0d, which has no REQ waiting", k, slot,
                         gen));
        else begin
          if (model.inbound.exists(key)) begin
            inbound_op op = model.inbound[key];
            model.check_needs(op.needs, $sformatf("ACK to peer index %0d slot %0d", k, slot));
            model.check_inval_all(op.delivered, l2_cycle, $sformatf("ACK to peer index %0d slot %0d", k, slot));
            model.inbound.delete(key);
          end
          mine_out[k][slot] = 1'b0;
          mine_open[k]--;
          inbound_acked[k]++;
          model.cnt_inbound++;
        end
      end
      // One MARK to each peer after the link rises, and one more after a
      // peer wait on that peer has timed out, each with a new epoch
      FLIT_MARK: begin
        if (dut_marked[k]) begin
          if (!mark_credit[k])
            fail($sformatf("second MARK to peer index %0d with no peer wait time-out since the last", k));
          resync_marks++;
        end
        if (epoch_known[k] && (8'(epoch - dut_epoch[k]) == 8'd0 || 8'(epoch - dut_epoch[k]) >= 8'd128))
          fail($sformatf("MARK to peer index %0d with epoch %0d, not newer than its last %0d", k, epoch, dut_epoch[k]));
        mark_credit[k] = 1'b0;
        last_mark[k] = l2_cycle;
        dut_marked[k] = 1'b1;
        dut_epoch[k] = epoch;
        epoch_known[k] = 1'b1;
        model.set_synced(k, 1'b0);
        marks_seen++;
      end
      default: begin
        if (!own_mark_out[k] || own_mark_delivered[k] < 0 || epoch != own_mark_epoch[k])
          fail($sformatf("MARK_ACK to peer index %0d with epoch %0d answers no MARK", k, epoch));
        else begin
          for (int s = 0; s < PROMO_SLOTS; s++)
            if (mine_out[k][s] && mine_delivered[k][s] >= 0 && mine_delivered[k][s] < own_mark_delivered[k])
              fail($sformatf("MARK_ACK to peer index %0d before the ACK of slot %0d, sent before the MARK", k, s));
          own_mark_out[k] = 1'b0;
          peer_marks_answered++;
        end
      end
    endcase
  endfunction

  // Tie a REQ to the promotion that sent it when only one can have sent it,
  // and check the phase order of that promotion. A REQ that no open
  // promotion still owes this peer belongs to a wait that was given up or
  // answered, and must have been dropped.
  function automatic void attribute_req(int k, int slot, int gen);
    sync_op candidate;
    int count = 0;
    foreach (model.ops[t])
      if (model.ops[t].promotion && model.ops[t].accepted >= 0 && model.ops[t].mask[k] && !model.ops[t].req_seen[k])
      begin
        candidate = model.ops[t];
        count++;
      end
    if (count == 0)
      fail($sformatf("REQ of slot %0d generation %0d to peer index %0d, which no open promotion still has to send",
                     slot, gen, k));
    if (count != 1)
      return;
    candidate.req_seen[k] = 1'b1;
    candidate.req_time[k] = l2_cycle;
    candidate.req_slot[k] = slot;
    candidate.req_gen[k] = gen;
    if (candidate.kind != KIND_ACQUIRE)
      model.check_needs(candidate.needs, $sformatf("REQ of tag %0d sent before its local flush pass", candidate.tag));
  endfunction

  // A flit delivered to the DUT
  function automatic void delivered(int p, logic [FLIT_W-1:0] flit);
    logic [1:0] kind = flit[FL_TYPE_LSB+:2];
    int slot = int'(flit[FL_SLOT_LSB+:SLOT_W]);
    int gen = int'(flit[FL_GEN_BIT]);
    int key = model.req_key(p, slot, gen);
    rx_flits++;
    if (flit[11] || flit[FLIT_W-1:20] != '0) begin
      strays_delivered++;
      return;
    end
    case (kind)
      FLIT_ACK: begin
        acks_received[p]++;
        if (!model.synced[p])
          acks_unsynced++;
        if (model.synced[p] && model.req_out.exists(key)) begin
          model.fresh_req.push_back(model.req_out[key]);
          model.fresh_ack.push_back(l2_cycle);
          model.fresh_peer.push_back(p);
          model.req_out.delete(key);
          model.count_req(p, -1);
          foreach (model.ops[t]) begin
            sync_op op = model.ops[t];
            if (op.req_seen[p] && op.req_slot[p] == slot && op.req_gen[p] == gen && op.ack_time[p] < 0)
              op.ack_time[p] = l2_cycle;
          end
        end
      end
      FLIT_MARK_ACK: begin
        mark_acks_seen++;
        if (dut_marked[p] && flit[FL_EPOCH_LSB+:FL_EPOCH_W] == dut_epoch[p])
          model.resync(p);
      end
      FLIT_REQ: begin
        inbound_op op = new;
        op.peer = p;
        op.slot = slot;
        op.gen = gen;
        op.delivered = l2_cycle;
        model.snapshot(op.needs);
        model.add_inbound(p * 32 + slot * 2 + gen, op);
        mine_delivered[p][slot] = l2_cycle;
      end
      default:
        own_mark_delivered[p] = l2_cycle;
    endcase
  endfunction

  always @(posedge clk_l2) begin
    // Shift window: no checks, link down and every queue empty
    if (shift_window)
      clear_all();
    else if (l2_live) begin
      // Link state
      if (peer_link_en === 1'b1 && !link) begin
        link = 1'b1;
        link_rises++;
        tx_credits_held = 0;
        tx_credits_owed = ADAPTER_DEPTH;
        rx_credits = 0;
        model.link_up();
        for (int p = 0; p < PEERS; p++) begin
          dut_marked[p] = 1'b0;
          mark_credit[p] = 1'b0;
        end
      end else if (peer_link_en !== 1'b1 && link) begin
        link = 1'b0;
        last_rx_credits = rx_credits + (delivering >= 0 ? 1 : 0);
        while (tx_buffer.size() > 0) begin
          logic [FLIT_W-1:0] flit;
          flit = FLIT_W'(tx_buffer.pop_front());
          forward(flit);
        end
        tx_credits_held = 0;
        tx_credits_owed = 0;
        rx_credits = 0;
        delivering = -1;
      end

      // Flit delivered at this edge
      if (delivering >= 0 && link && !l2_in_reset) begin
        logic [FLIT_W-1:0] flit;
        flit = expand(out_queue[delivering].pop());
        delivered(delivering, flit);
      end
      delivering = -1;

      // Flit and credit from the DUT; during an L2 reset the region's outputs
      // are judged by the rail checks alone
      if (!l2_in_reset) begin
        if (peer_tx_valid === 1'b1) begin
          if (!link)
            fail("flit sent while peer_link_en is low");
          else if (tx_credits_held == 0)
            fail("flit sent without a credit");
          else begin
            tx_credits_held--;
            tx_buffer.push_back(peer_tx_flit[31:0]);
            tx_flits++;
            dut_sent(peer_tx_flit);
          end
        end else if (peer_tx_valid !== 1'b0)
          fail("peer_tx_valid unknown");
        if (peer_rx_credit === 1'b1) begin
          if (!link)
            fail("RX credit returned while peer_link_en is low");
          else begin
            rx_credits++;
            if (rx_credits > RX_CREDITS)
              fail($sformatf("RX credits above %0d", RX_CREDITS));
          end
        end else if (peer_rx_credit !== 1'b0)
          fail("peer_rx_credit unknown");
      end
      if (peer_tx_credit && link) begin
        tx_credits_held++;
        tx_credits_owed--;
      end

      // Adapter forwards flits towards the peers and returns their credits
      if (tx_buffer.size() > 0 && chance(adapter_forward_pct)) begin
        logic [FLIT_W-1:0] flit;
        flit = FLIT_W'(tx_buffer.pop_front());
        forward(flit);
        if (link)
          tx_credits_owed++;
      end
      for (int p = 0; p < PEERS; p++)
        peer_step(p);
      timeouts_due();
    end
  end

  // A peer wait times out no earlier than PEER_TIMEOUT less one 64-cycle
  // tick after the promotion was accepted. Each promotion may time out once
  // on each peer, and allows one more MARK to it.
  function automatic void timeouts_due();
    if (peer_timeout_cycles <= 0)
      return;
    foreach (model.ops[t]) begin
      sync_op op;
      op = model.ops[t];
      if (op.promotion && op.accepted >= 0 && l2_cycle - op.accepted >= peer_timeout_cycles - 64)
        for (int k = 0; k < PEERS; k++)
          if (op.mask[k] && !op.timed_out[k]) begin
            op.timed_out[k] = 1'b1;
            mark_credit[k] = 1'b1;
          end
    end
  endfunction

  function automatic void forward(logic [FLIT_W-1:0] flit);
    int k = peer_index(flit[FL_DST_LSB+:2]);
    if (k < 0 || k >= PEERS)
      return;
    if (flit[FL_TYPE_LSB+:2] == FLIT_REQ)
      peer_takes_req(k, flit);
    else if (flit[FL_TYPE_LSB+:2] == FLIT_MARK)
      peer_takes_mark(k, flit);
  endfunction

  // Credits and flits for the next edge
  always @(negedge clk_l2) begin
    peer_tx_credit = 1'b0;
    peer_rx_valid = 1'b0;
    peer_rx_flit = '0;
    if (l2_live && link && peer_link_en === 1'b1 && !l2_in_reset) begin
      if (tx_credits_owed > 0 && chance(adapter_credit_pct))
        peer_tx_credit = 1'b1;
      if (rx_credits > 0) begin
        for (int i = 0; i < PEERS; i++) begin
          int p;
          p = (rr_next + i) % PEERS;
          if (delivering < 0 && out_queue[p].size() > 0)
            delivering = p;
        end
        if (delivering >= 0) begin
          rr_next = (delivering + 1) % PEERS;
          rx_credits--;
          peer_rx_valid = 1'b1;
          peer_rx_flit = expand(out_queue[delivering].head());
        end
      end
    end
  end

  initial begin
    for (int p = 0; p < PEERS; p++) begin
      out_queue[p] = new;
      answers[p] = new;
      marks_held[p] = new;
    end
    peer_tx_credit = 1'b0;
    peer_rx_valid = 1'b0;
    peer_rx_flit = '0;
    clear_all();
  end
endmodule
