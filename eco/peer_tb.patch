diff -ruN a/tb/hanley_rsp_tb.sv b/tb/hanley_rsp_tb.sv
--- a/tb/hanley_rsp_tb.sv	2026-12-27 08:35:02.655096085 +0000
+++ b/tb/hanley_rsp_tb.sv	2026-12-27 08:35:02.664361519 +0000
@@ -1126,6 +1126,9 @@
     check_counters();
     stray_flits();
     drain_behind_credits();
+    inbound_past_drain(1'b1);
+    inbound_past_drain(1'b0);
+    acks_behind_full_queue();
   endtask
 
   // CTRL writes that change only the chiplet id, back to back through the
@@ -1233,6 +1236,154 @@
     check_peer_status(ST_ON);
   endtask
 
+  // REQs whose passes outlast the region (interface, Meeting cases). The L2
+  // holds its completions, so the passes of four REQs from each peer, one in
+  // every inbound slot, are still running when the drain ends by its
+  // time-out, and through the next power-up, with the chiplet id changed or
+  // kept. Once the L2 lets go, the passes end with the region on, and every
+  // slot must free itself with no ACK and no count in CNT_INBOUND. Four more
+  // REQs from each peer are then answered, so every slot is free again.
+  bit given_up_armed;
+
+  initial given_up_armed = 1'b0;
+
+  // Judged on the falling edge, ahead of the peer model, which takes the flit on the next rising edge.
+  // No REQ is open to us while this is armed, so any ACK answers one given up by the drain.
+  always @(negedge clk_l2)
+    if (given_up_armed && peer_tx_valid === 1'b1 && peer_tx_flit[FL_TYPE_LSB+:2] == FLIT_ACK)
+      fail($sformatf("power_cycle: ACK to chiplet %0d (peer index %0d) for slot %0d generation %0d, %s",
+                     peer_tx_flit[FL_DST_LSB+:2], peer_index(peer_tx_flit[FL_DST_LSB+:2]),
+                     peer_tx_flit[FL_SLOT_LSB+:SLOT_W], peer_tx_flit[FL_GEN_BIT],
+                     "while only REQs given up by a drain that timed out were open, which must end without an ACK (interface, Meeting cases)"));
+
+  task automatic inbound_past_drain(bit new_id);
+    logic [31:0] value;
+    logic [31:0] counted;
+    logic [1:0] held_id;
+    int waited = 0;
+    bit started;
+    reg_read(A_CNT_INBOUND, counted);
+    writeback_cycles = 20;
+    u_l2.hold_completions = 1'b1;
+    for (int n = 0; n < INBOUND_PER_PEER; n++)
+      for (int p = 0; p < PEERS; p++)
+        u_peers.send_req(p);
+    do begin
+      @(posedge clk_l2);
+      waited++;
+      started = !u_peers.peer_reqs_queued();
+      for (int s = 0; s < SLICES; s++)
+        if (u_l2.flushes[s].size() == 0)
+          started = 1'b0;
+    end while (!started && waited < 1000);
+    if (!started)
+      fail("power_cycle: the peers' REQs were not all taken, or their passes sent no flush");
+
+    held_id = reg_ctrl[2:1];
+    reg_write(A_PEER_CTRL, 32'h0002_0001);
+    power_down();
+    if (lost_at_drain != PEERS * INBOUND_PER_PEER)
+      fail($sformatf("power_cycle: %0d inbound REQs given up by a drain time-out, expected the %0d held", lost_at_drain,
+                     PEERS * INBOUND_PER_PEER));
+    check_error(3'b010);
+    if (new_id)
+      configure(1'b1, reg_ctrl[2:1] + 2'd1, reg_ctrl[6:4]);
+    given_up_armed = 1'b1;
+    power_up();
+
+    u_l2.hold_completions = 1'b0;
+    wait_flushes();
+    wait_cycles(200);
+    given_up_armed = 1'b0;
+    reg_read(A_CNT_INBOUND, value);
+    if (value != counted)
+      fail($sformatf("power_cycle: CNT_INBOUND reads %0d, expected %0d as before, %s", value, counted,
+                     "once the passes of REQs given up by a drain time-out have ended (interface, Meeting cases)"));
+    $display("power_cycle: %0d REQs given up by a drain time-out under chiplet id %0d, their passes ended under id %0d, CNT_INBOUND %0d",
+             lost_at_drain, held_id, reg_ctrl[2:1], value);
+
+    // Every slot free again
+    for (int n = 0; n < INBOUND_PER_PEER; n++)
+      for (int p = 0; p < PEERS; p++)
+        u_peers.send_req(p);
+    wait_inbound(4000);
+    reg_expect(A_CNT_INBOUND, counted + 32'(PEERS * INBOUND_PER_PEER));
+    writeback_cycles = WRITEBACK_CYCLES;
+    reg_write(A_PEER_CTRL, 32'h0100_0001);
+    check_peer_status(ST_ON);
+  endtask
+
+  // ACKs not yet sent when a drain ends by its time-out are lost with the
+  // region (specification, Resets), also those still in their inbound slots
+  // because the TX queue is full, and none may leave after the next
+  // power-up. The adapter stops forwarding, and MARK_ACKs use up its credits
+  // and then fill the TX queue. Their MARKs stand for the ones that the
+  // peers' wait time-outs send over a long stall, here sent back to back.
+  // Four REQs from each peer then finish their passes. The first ACK, of
+  // peer index 0, takes the broadcast engine's holding register, and the
+  // other eleven wait in their slots through the drain.
+  task automatic acks_behind_full_queue();
+    logic [31:0] value;
+    logic [31:0] counted;
+    int waited = 0;
+    writeback_cycles = 20;
+    adapter_forward_pct = 0;
+    while ((u_peers.tx_credits_held > 0 || u_peers.tx_credits_owed > 0) && waited < 2000) begin
+      for (int p = 0; p < PEERS; p++)
+        u_peers.send_mark(p);
+      do begin
+        @(posedge clk_l2);
+        waited++;
+      end while ((u_peers.own_mark_out[0] || u_peers.own_mark_out[1] || u_peers.own_mark_out[2]) &&
+                 u_peers.tx_credits_held > 0 && waited < 2000);
+    end
+    if (u_peers.tx_credits_held > 0 || u_peers.tx_credits_owed > 0) begin
+      fail("power_cycle: MARK_ACKs did not use up the adapter's credits");
+      return;
+    end
+
+    // The queue takes 128 flits, and one more waits in its read register
+    for (int n = 0; n < 48; n++)
+      for (int p = 0; p < PEERS; p++)
+        u_peers.send_mark(p);
+    while (u_peers.out_queue[0].size() + u_peers.out_queue[1].size() + u_peers.out_queue[2].size() > 0)
+      @(posedge clk_l2);
+    u_peers.send_req(0);
+    while (u_peers.peer_reqs_queued())
+      @(posedge clk_l2);
+    for (int n = 0; n < INBOUND_PER_PEER; n++)
+      for (int p = (n == 0) ? 1 : 0; p < PEERS; p++)
+        u_peers.send_req(p);
+    wait_cycles(20);
+    wait_flushes();
+    wait_cycles(100);
+    if (u_peers.inbound_open() != PEERS * INBOUND_PER_PEER)
+      fail($sformatf("power_cycle: %0d REQs open behind a full TX queue, expected %0d", u_peers.inbound_open(),
+                     PEERS * INBOUND_PER_PEER));
+
+    reg_write(A_PEER_CTRL, 32'h0002_0001);
+    power_down();
+    if (lost_at_drain != PEERS * INBOUND_PER_PEER)
+      fail($sformatf("power_cycle: %0d inbound REQs given up by a drain time-out, expected the %0d behind the full TX queue",
+                     lost_at_drain, PEERS * INBOUND_PER_PEER));
+    check_error(3'b010);
+    reg_read(A_CNT_INBOUND, counted);
+    for (int p = 0; p < PEERS; p++)
+      u_peers.own_mark_out[p] = 1'b0;
+    adapter_forward_pct = 100;
+    given_up_armed = 1'b1;
+    power_up();
+    wait_cycles(100);
+    given_up_armed = 1'b0;
+    reg_read(A_CNT_INBOUND, value);
+    if (value != counted)
+      fail($sformatf("power_cycle: CNT_INBOUND went from %0d to %0d over a power-up after ACKs were lost behind a full TX queue",
+                     counted, value));
+    writeback_cycles = WRITEBACK_CYCLES;
+    reg_write(A_PEER_CTRL, 32'h0100_0001);
+    check_peer_status(ST_ON);
+  endtask
+
   // Every table full: promotion slots, parking queue, fence wait table,
   // inbound slots and flush tables, with stalls on the flush and response ports
   task automatic run_full_tables();
@@ -1719,6 +1870,8 @@
     given_up_behind_acks(u_peers.last_mark[0] - MARK_AFTER_EXPIRY);
     quiesce();
     check_counters();
+    stray_acks();
+    check_counters();
   endtask
 
   // A peer given up while a REQ to it waits in the collector's output
@@ -1793,6 +1946,83 @@
     check_error(3'b100);
   endtask
 
+  // ACKs from a synchronized peer that answer no REQ outstanding to it. Each
+  // is dropped with ERROR bit 0 and leaves the peer's count of unanswered
+  // REQs as it was (interface, Unexpected flits). Peer index 1 sends an ACK
+  // of the first release's slot with the other generation before its
+  // answer. Peer index 2 sends its answer to the first release twice, the
+  // second time while the REQ of a second release is still out to it. Each
+  // peer's count is then one too low if the stray ACK was counted, so both
+  // releases must end done, with no peer wait time-out to end them otherwise.
+  task automatic stray_acks();
+    sync_op first;
+    sync_op second;
+    logic [31:0] timeout = reg_peer_timeout;
+    int slot;
+    logic gen;
+    int waited;
+    reg_write(A_PEER_TIMEOUT, 32'h0);
+    reg_write(A_ERROR, 32'h7);
+    writeback_cycles = 20;
+    for (int p = 0; p < PEERS; p++) begin
+      peer_delay_min[p] = 600;
+      peer_delay_max[p] = 600;
+    end
+    u_sync.issue(1, KIND_RELEASE, SCOPE_REMOTE, STATUS_DONE);
+    while (u_sync.pending() > 0)
+      @(posedge clk_l2);
+    first = model.ops[u_sync.last_tag];
+    for (waited = 0; (first.req_time[1] < 0 || first.req_time[2] < 0) && waited < 1000; waited++)
+      @(posedge clk_l2);
+    if (first.req_time[1] < 0 || first.req_time[2] < 0) begin
+      fail("remote_burst: the first release sent no REQ to peer index 1 or 2");
+      return;
+    end
+    slot = first.req_slot[1];
+    gen = 1'(first.req_gen[1]);
+
+    u_peers.inject(1, FLIT_ACK, 4'(slot), !gen, 1'b0);
+    wait_cycles(40);
+    stray_ack_flagged(1, $sformatf("slot %0d generation %0d, while generation %0d waits", slot, !gen, gen));
+    wait_cycles(100);
+    u_sync.issue(2, KIND_RELEASE, SCOPE_REMOTE, STATUS_DONE);
+    while (u_sync.pending() > 0)
+      @(posedge clk_l2);
+    second = model.ops[u_sync.last_tag];
+    for (waited = 0; first.ack_time[2] < 0 && waited < 1000; waited++)
+      @(posedge clk_l2);
+    if (first.ack_time[2] < 0 || second.req_time[2] < 0 || second.ack_time[2] >= 0) begin
+      fail("remote_burst: the answer to the first release came with no REQ of the second out to peer index 2");
+      return;
+    end
+
+    u_peers.inject(2, FLIT_ACK, 4'(first.req_slot[2]), 1'(first.req_gen[2]), 1'b0);
+    wait_cycles(40);
+    stray_ack_flagged(2, $sformatf("slot %0d generation %0d a second time, while the REQ of slot %0d waits",
+                                   first.req_slot[2], first.req_gen[2], second.req_slot[2]));
+    for (waited = 0; (model.ops.exists(first.tag) || model.ops.exists(second.tag)) && waited < 2000; waited++)
+      @(posedge clk_l2);
+    if (model.ops.exists(first.tag) || model.ops.exists(second.tag))
+      fail($sformatf("remote_burst: releases of slots %0d and %0d not both answered 2000 cycles after %s", slot,
+                     second.req_slot[2],
+                     "the stray ACKs, which must leave their peers' counts of unanswered REQs alone (protocol models, decision 5)"));
+    else
+      $display("remote_burst: releases of slots %0d and %0d answered by cycle %0d, after two stray ACKs", slot,
+               second.req_slot[2], l2_cycle);
+    check_error(3'b000);
+    writeback_cycles = WRITEBACK_CYCLES;
+    reg_write(A_PEER_TIMEOUT, timeout);
+  endtask
+
+  task automatic stray_ack_flagged(int peer, string what);
+    logic [31:0] value;
+    reg_read(A_ERROR, value);
+    if (!value[0])
+      fail($sformatf("remote_burst: ACK from synchronized peer index %0d of %s did not set ERROR bit 0; %s", peer, what,
+                     "an ACK that answers no REQ outstanding to its peer is unexpected (interface, Unexpected flits)"));
+    reg_write(A_ERROR, 32'h1);
+  endtask
+
   // R4: one peer answers late while the others keep sending REQs, so that the
   // start numbers pass the waiting slot's by more than half their range. Then
   // the peer wait time-out.
@@ -1952,6 +2182,116 @@
     end
     quiesce();
     check_counters();
+    drain_end_flits();
+  endtask
+
+  // Flits taken at the RX port in the last cycles of a drain that ends by
+  // its own conditions, which must be handled before peer_link_en falls
+  // (interface, Messages). A first drain with nothing in flight gives the
+  // edge E at which peer_link_en falls, counted from the PEER_CTRL write. The
+  // write starts at the same phase of both clocks in every drain, so E stays
+  // where it was, and each later drain takes one REQ or MARK at E or at the
+  // edge before it.
+  int drain_phase;
+
+  task automatic drain_end_flits();
+    int last_edge;
+    int again;
+    writeback_cycles = 20;
+    drain_phase = 0;
+    for (int n = 1; n <= 1000 && drain_phase == 0; n++) begin
+      real fabric_cycles = real'(n) * period_ns / 2.0;
+      real off = fabric_cycles - $floor(fabric_cycles + 0.5);
+      if (off < 1.0e-6 && off > -1.0e-6)
+        drain_phase = n;
+    end
+    if (drain_phase == 0)
+      drain_phase = 1;
+    aligned_drain(-1, 0, 1'b0, last_edge);
+    $display("fast_peer: an idle drain lowers peer_link_en after edge %0d of the PEER_CTRL write, clocks in phase every %0d cycles",
+             last_edge, drain_phase);
+    for (int trial = 0; trial < 4; trial++) begin
+      power_up();
+      aligned_drain(last_edge - trial % 2, trial % 2, trial >= 2, again);
+    end
+
+    // The trials hold only if an idle drain ends at the same edge every time
+    power_up();
+    aligned_drain(-1, 0, 1'b0, again);
+    if (again != last_edge)
+      fail($sformatf("fast_peer: an idle drain lowered peer_link_en after edge %0d, the first one after edge %0d", again,
+                     last_edge));
+    writeback_cycles = WRITEBACK_CYCLES;
+    power_up();
+    check_counters();
+    check_peer_status(ST_ON);
+  endtask
+
+  // A power-down whose write starts at a fixed clock phase, with a REQ of
+  // peer index 2 or a MARK of peer index 0 taken at edge flit_edge, counted
+  // from the write. That edge is E-ahead, and last_high is the last edge at
+  // which peer_link_en is high.
+  task automatic aligned_drain(int flit_edge, int ahead, bit mark, output int last_high);
+    logic [31:0] value;
+    logic [31:0] counted;
+    int peer = mark ? 0 : 2;
+    int slot = 0;
+    int count = 0;
+    longint taken = -1;
+    bit written = 1'b0;
+    string kind = mark ? "MARK" : "REQ";
+    reg_read(A_CNT_INBOUND, counted);
+    wait_cycles(150);
+    while (l2_cycle % drain_phase != 0)
+      @(posedge clk_l2);
+    power_moving = 1'b1;
+    drain_start = l2_cycle;
+    fork
+      begin
+        reg_write(A_PEER_CTRL, reg_peer_ctrl & ~32'h1);
+        written = 1'b1;
+      end
+    join_none
+    while (peer_link_en === 1'b1 && count < 6000) begin
+      if (count == flit_edge - 1) begin
+        taken = l2_cycle + 1;
+        if (mark)
+          u_peers.send_mark(peer);
+        else begin
+          while (u_peers.mine_out[peer][slot])
+            slot++;
+          u_peers.send_req(peer);
+        end
+      end
+      @(posedge clk_l2);
+      count++;
+    end
+    last_high = count - 1;
+
+    // Answers leave while the link is up, so the peer model has seen them all by the falling edge
+    @(negedge clk_l2);
+    if (taken >= 0) begin
+      longint seen = mark ? u_peers.own_mark_delivered[peer] : u_peers.mine_delivered[peer][slot];
+      bit unanswered = mark ? u_peers.own_mark_out[peer] : u_peers.mine_out[peer][slot];
+      if (seen != taken)
+        fail($sformatf("fast_peer: the %s meant for edge %0d after the PEER_CTRL write was taken in cycle %0d, not %0d",
+                       kind, flit_edge, seen, taken));
+      else if (unanswered)
+        fail($sformatf("fast_peer: %s of peer index %0d taken at edge E-%0d (cycle %0d) had no answer when %s %s", kind,
+                       peer, ahead, taken, "peer_link_en fell, E being the edge at which an idle drain lowers it;",
+                       "a drain that ends by its own conditions answers every flit taken while the link is up (interface, Messages)"));
+      else
+        $display("fast_peer: %s taken at edge E-%0d answered, peer_link_en high until edge %0d", kind, ahead, last_high);
+    end
+    wait (written);
+    power_down_wait(6000);
+    reg_read(A_ERROR, value);
+    if (value[2:0] != 3'b000)
+      fail($sformatf("fast_peer: ERROR reads 0x%08x after a drain with a %s at its end", value, kind));
+    reg_read(A_CNT_INBOUND, value);
+    if (!mark && taken >= 0 && value != counted + 1)
+      fail($sformatf("fast_peer: CNT_INBOUND went from %0d to %0d over a drain that took one REQ at edge E-%0d", counted,
+                     value, ahead));
   endtask
 
   // R6 and R10: every slot taken, parked promotions, fences of other
diff -ruN a/tb/tb_peer_link.sv b/tb/tb_peer_link.sv
--- a/tb/tb_peer_link.sv	2026-12-27 08:35:02.655204748 +0000
+++ b/tb/tb_peer_link.sv	2026-12-27 08:35:02.664244164 +0000
@@ -199,6 +199,15 @@
     strays_sent++;
   endfunction
 
+  // A MARK of peer p with its next epoch, queued now
+  function automatic void send_mark(int p);
+    own_mark_out[p] = 1'b1;
+    own_mark_epoch[p] = own_mark_next[p];
+    own_mark_next[p]++;
+    own_mark_delivered[p] = -1;
+    out_queue[p].push(32'(make_flit(FLIT_MARK, peer_chiplet(p), own_id, 4'd0, 1'b0, own_mark_epoch[p])));
+  endfunction
+
   function automatic logic [FLIT_W-1:0] expand(logic [31:0] entry);
     logic [FLIT_W-1:0] flit;
     if (!entry[31])
