// Die-to-die adapter and the three peer chiplets
module peer_link_model
  import rsp_pkg::*;
(
  input  logic              clk,
  input  logic              active,
  input  logic [1:0]        own_id,
  input  logic              link_en,
  input  logic              tx_valid,
  input  logic [FLIT_W-1:0] tx_flit,
  output logic              tx_credit,
  output logic              rx_valid,
  output logic [FLIT_W-1:0] rx_flit,
  input  logic              rx_credit
);

  localparam int ADAPTER_DEPTH = 16;
  localparam int INBOUND_LIMIT = 4;

  int answer_delay;
  // Cycles between REQs of one peer, 0 for none
  int inbound_interval;

  bit link;
  int credits_owed;
  int credits_held;
  longint cycle;
  int delivering;
  int next_peer;

  logic [FLIT_W-1:0] outgoing [PEERS][$];
  longint            outgoing_due [PEERS][$];
  bit                inbound_open [PEERS][PROMO_SLOTS];
  bit                inbound_gen [PEERS][PROMO_SLOTS];
  longint            inbound_next [PEERS];

  // Counters, cleared by the bench between phases
  int reqs_seen [PEERS];
  int acks_delivered [PEERS];
  int marks_seen [PEERS];
  int mark_acks_delivered [PEERS];
  int inbound_sent [PEERS];
  int inbound_acked [PEERS];

  function automatic logic [1:0] peer_id(int index);
    return (2'(index) >= own_id) ? 2'(index + 1) : 2'(index);
  endfunction

  function automatic int peer_index(logic [1:0] id);
    return (id > own_id) ? int'(id) - 1 : int'(id);
  endfunction

  function automatic logic [FLIT_W-1:0] flit(logic [1:0] kind, int index, logic [3:0] slot, logic gen,
                                             logic [7:0] epoch);
    logic [FLIT_W-1:0] word;
    word = '0;
    word[FL_TYPE_LSB +: 2] = kind;
    word[FL_SRC_LSB +: 2] = peer_id(index);
    word[FL_DST_LSB +: 2] = own_id;
    word[FL_SLOT_LSB +: SLOT_W] = slot;
    word[FL_GEN_BIT] = gen;
    word[FL_EPOCH_LSB +: FL_EPOCH_W] = epoch;
    return word;
  endfunction

  // A peer answers each REQ with an ACK and each MARK with a MARK_ACK after a fixed delay, in the
  // order in which they arrived, so a MARK_ACK never overtakes the ACK of an older REQ
  function automatic void answer(int index, logic [FLIT_W-1:0] word);
    longint at;
    at = cycle + answer_delay;
    if (outgoing_due[index].size() > 0 && outgoing_due[index][$] > at)
      at = outgoing_due[index][$];
    outgoing[index].push_back(word);
    outgoing_due[index].push_back(at);
  endfunction

  function automatic void clear_counts();
    for (int p = 0; p < PEERS; p++) begin
      reqs_seen[p] = 0;
      acks_delivered[p] = 0;
      marks_seen[p] = 0;
      mark_acks_delivered[p] = 0;
      inbound_sent[p] = 0;
      inbound_acked[p] = 0;
    end
  endfunction

  function automatic int inbound_waiting(int index);
    int count;
    count = 0;
    for (int s = 0; s < PROMO_SLOTS; s++)
      count += int'(inbound_open[index][s]);
    return count;
  endfunction

  initial begin
    answer_delay = 60;
    inbound_interval = 0;
    link = 1'b0;
    credits_owed = 0;
    credits_held = 0;
    cycle = 0;
    delivering = -1;
    next_peer = 0;
    tx_credit = 1'b0;
    rx_valid = 1'b0;
    rx_flit = '0;
    for (int p = 0; p < PEERS; p++) begin
      inbound_next[p] = 0;
      for (int s = 0; s < PROMO_SLOTS; s++) begin
        inbound_open[p][s] = 1'b0;
        inbound_gen[p][s] = 1'b0;
      end
    end
    clear_counts();
  end

  always @(posedge clk) begin
    cycle++;

    // Credit counts start from zero at each rise of the link
    if (link_en === 1'b1 && !link) begin
      link = 1'b1;
      credits_owed = ADAPTER_DEPTH;
      credits_held = 0;
    end else if (link_en !== 1'b1 && link) begin
      link = 1'b0;
      credits_owed = 0;
      credits_held = 0;
    end

    // Flit delivered at this edge
    if (delivering >= 0) begin
      logic [FLIT_W-1:0] word;
      word = outgoing[delivering].pop_front();
      void'(outgoing_due[delivering].pop_front());
      case (word[FL_TYPE_LSB +: 2])
        FLIT_ACK: acks_delivered[delivering]++;
        FLIT_MARK_ACK: mark_acks_delivered[delivering]++;
        default: ;
      endcase
      delivering = -1;
    end

    // Flit from the DUT; the adapter passes it on at once and owes its credit back
    if (!active) begin
    end else if (tx_valid === 1'b1) begin
      logic [1:0] kind;
      int index;
      kind = tx_flit[FL_TYPE_LSB +: 2];
      index = peer_index(tx_flit[FL_DST_LSB +: 2]);
      if (!link)
        $error("flit sent while peer_link_en is low");
      else if ($isunknown(tx_flit) || index < 0 || index >= PEERS || tx_flit[FL_DST_LSB +: 2] == own_id)
        $error("flit with unknown bits or a bad destination: %032x", tx_flit);
      else begin
        credits_owed++;
        case (kind)
          FLIT_REQ: begin
            reqs_seen[index]++;
            answer(index, flit(FLIT_ACK, index, tx_flit[FL_SLOT_LSB +: SLOT_W], tx_flit[FL_GEN_BIT], 8'd0));
          end
          FLIT_MARK: begin
            marks_seen[index]++;
            answer(index, flit(FLIT_MARK_ACK, index, '0, 1'b0, tx_flit[FL_EPOCH_LSB +: FL_EPOCH_W]));
          end
          FLIT_ACK: begin
            int slot;
            slot = int'(tx_flit[FL_SLOT_LSB +: SLOT_W]);
            if (!inbound_open[index][slot] || inbound_gen[index][slot] != tx_flit[FL_GEN_BIT])
              $error("ACK to peer %0d for slot %0d, which has no REQ open", index, slot);
            inbound_open[index][slot] = 1'b0;
            inbound_acked[index]++;
          end
          default:
            $error("MARK_ACK to peer %0d, which sent no MARK", index);
        endcase
      end
    end else if (tx_valid !== 1'b0) begin
      $error("peer_tx_valid unknown");
    end

    if (active && rx_credit === 1'b1 && link)
      credits_held++;
    else if (active && rx_credit === 1'b1)
      $error("RX credit returned while peer_link_en is low");
  end

  always @(negedge clk) begin
    tx_credit = 1'b0;
    rx_valid = 1'b0;
    rx_flit = '0;
    if (link && link_en === 1'b1) begin
      if (credits_owed > 0) begin
        tx_credit = 1'b1;
        credits_owed--;
      end

      // New REQs of the peers
      for (int p = 0; p < PEERS; p++) begin
        if (inbound_interval > 0 && cycle >= inbound_next[p] && inbound_waiting(p) < INBOUND_LIMIT) begin
          int slot;
          slot = $urandom_range(PROMO_SLOTS - 1);
          if (!inbound_open[p][slot]) begin
            inbound_open[p][slot] = 1'b1;
            inbound_gen[p][slot] = !inbound_gen[p][slot];
            outgoing[p].push_back(flit(FLIT_REQ, p, 4'(slot), inbound_gen[p][slot], 8'd0));
            outgoing_due[p].push_back(cycle);
            inbound_sent[p]++;
            inbound_next[p] = cycle + inbound_interval;
          end
        end
      end

      // One flit a cycle towards the DUT, round robin over the peers
      if (credits_held > 0) begin
        for (int i = 0; i < PEERS; i++) begin
          int p;
          p = (next_peer + i) % PEERS;
          if (delivering < 0 && outgoing[p].size() > 0 && outgoing_due[p][0] <= cycle)
            delivering = p;
        end
        if (delivering >= 0) begin
          next_peer = (delivering + 1) % PEERS;
          credits_held--;
          rx_valid = 1'b1;
          rx_flit = outgoing[delivering][0];
        end
      end
    end
  end

endmodule
