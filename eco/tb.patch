diff --git a/tb/hanley_rsp_tb.sv b/tb/hanley_rsp_tb.sv
index 9e1af5c..75140ea 100644
--- a/tb/hanley_rsp_tb.sv
+++ b/tb/hanley_rsp_tb.sv
@@ -225,7 +225,7 @@ module hanley_rsp_tb;
   logic [31:0] reg_peer_timeout;
   logic [31:0] error_bits;
 
-  // The peers keep addressing us by the chiplet id that the runs program, so
+  // The peers keep addressing us by the chiplet id last read from CTRL, so
   // own_id is left as it is
   function automatic void registers_at_reset();
     reg_ctrl = 32'h0;
@@ -246,18 +246,19 @@ module hanley_rsp_tb;
     bit error;
     int cycles;
     bit cut;
+    longint samples = u_reg.samples;
+    longint off_samples = u_reg.off_samples;
+    longint busy_samples = u_reg.busy_samples;
+    int state_first = u_reg.state_seen(reg_peer_ctrl[0]);
     u_ahb.access(1'b1, address, data, rdata, error, cycles, cut);
     if (cut || error) begin
       fail($sformatf("register write to 0x%03x did not complete", address));
       return;
     end
     case (address)
-      A_CTRL: begin
-        reg_ctrl = data & 32'h77;
-        ctrl_enable = data[0];
-        own_id = data[2:1];
-        peer_mask = data[6:4];
-      end
+      A_CTRL:
+        ctrl_written(data, u_reg.samples - samples, u_reg.off_samples - off_samples,
+                     u_reg.busy_samples - busy_samples, state_first, u_reg.state_seen(reg_peer_ctrl[0]));
       A_PEER_CTRL:
         reg_peer_ctrl = data & 32'hffff_0001;
       A_PRECLEAN:
@@ -270,6 +271,29 @@ module hanley_rsp_tb;
     endcase
   endtask
 
+  // The bench takes CTRL from a read after each write, since the chiplet id
+  // keeps its value against a write outside power state 0. The peers follow
+  // the id that the read shows.
+  task automatic ctrl_written(logic [31:0] data, longint samples, longint off_samples, longint busy_samples,
+                              int state_first, int state_last);
+    logic [31:0] value;
+    string fault;
+    reg_read(A_CTRL, value);
+    if (value[0] !== data[0] || value[6:4] !== data[6:4] || value[3] !== 1'b0 || value[31:7] !== '0)
+      fail($sformatf("CTRL reads 0x%08x after a write of 0x%08x", value, data));
+    fault = model.id_write(reg_ctrl[2:1], data[2:1], value[2:1], off_samples == samples, busy_samples == samples,
+                           state_first, state_last);
+    if (fault != "")
+      fail(fault);
+    reg_ctrl = value & 32'h77;
+    ctrl_enable = value[0];
+    peer_mask = value[6:4];
+    if (value[2:1] != own_id) begin
+      own_id = value[2:1];
+      u_peers.readdress();
+    end
+  endtask
+
   task automatic reg_read(logic [11:0] address, output logic [31:0] value);
     bit error;
     int cycles;
@@ -425,10 +449,18 @@ module hanley_rsp_tb;
   endtask
 
   task automatic power_up(int timeout = 4000);
-    int waited = 0;
-    bit ready;
+    power_up_request();
+    power_up_wait(timeout);
+  endtask
+
+  task automatic power_up_request();
     power_moving = 1'b1;
     reg_write(A_PEER_CTRL, reg_peer_ctrl | 32'h1);
+  endtask
+
+  task automatic power_up_wait(int timeout);
+    int waited = 0;
+    bit ready;
     do begin
       @(posedge clk_l2);
       waited++;
@@ -452,16 +484,24 @@ module hanley_rsp_tb;
   // cycles by which the register write reaches the L2 side before it ends.
   int lost_at_drain;
   int rx_credits_at_drain;
+  longint drain_start;
 
   task automatic power_down(int timeout = 12000);
-    int waited = 0;
-    longint drain_start;
-    logic [31:0] value;
+    power_down_request();
+    power_down_wait(timeout);
+  endtask
+
+  task automatic power_down_request();
     power_moving = 1'b1;
     reg_write(A_PEER_CTRL, reg_peer_ctrl & ~32'h1);
     drain_start = l2_cycle;
     for (int p = 0; p < PEERS; p++)
       peer_req_pct[p] = 0;
+  endtask
+
+  task automatic power_down_wait(int timeout);
+    int waited = 0;
+    logic [31:0] value;
     while (peer_link_en === 1'b1 && waited < timeout) begin
       @(posedge clk_l2);
       waited++;
@@ -862,9 +902,7 @@ module hanley_rsp_tb;
       wait_cycles(SLICE_READY_MAX + 8);
       reg_expect(A_CTRL, 32'h0);
       reg_write(A_CTRL, 32'h35);
-      reg_expect(A_CTRL, 32'h35);
     end
-    registers_at_reset();
     reg_write(A_CTRL, 32'h0);
   endtask
 
@@ -949,6 +987,12 @@ module hanley_rsp_tb;
     l2_reset_in_traffic(1'b0);
     fab_reset_in_traffic();
     l2_reset_in_traffic(1'b1);
+
+    // The sweeps write other chiplet ids, which CTRL takes only while the
+    // region is off, so traffic stops and the region powers down first
+    stop_traffic();
+    quiesce();
+    power_down();
     l2_reset_sweep();
     fab_reset_sweep();
     both_reset_sweep();
@@ -969,6 +1013,7 @@ module hanley_rsp_tb;
   // re-request of power against a slow regulator
   task automatic run_power_cycle();
     int answered;
+    int lost;
     watchdog_cycles = 60000;
     pwr_rise_cycles = 40;
     pwr_fall_cycles = 60;
@@ -977,15 +1022,19 @@ module hanley_rsp_tb;
     issue_open = 8;
     wait_cycles(800);
 
-    // Power-down with a REQ waiting for a slow peer and inbound REQs in flight
+    // Power-down with a REQ waiting for a slow peer and inbound REQs in flight,
+    // and CTRL writes of a new chiplet id all through it
     peer_delay_min[2] = 500;
     peer_delay_max[2] = 600;
-    wait_cycles(300);
+    lost = model.cnt_peer_lost;
+    write_chiplet_id(2'd3);
+    write_chiplet_id(2'd0);
+    wait_cycles(200);
     while (model.unanswered[2] == 0 || u_peers.inbound_open() == 0)
       @(posedge clk_l2);
-    power_down();
+    id_writes_down(2'd3);
     check_peer_status(ST_OFF);
-    check_error(3'b000, 3'b110);
+    check_error(3'b000);
 
     // Promotions while the region is off complete chiplet-local
     issue_on = 1'b0;
@@ -999,13 +1048,23 @@ module hanley_rsp_tb;
       fail("promotions while the region was off did not all complete local_only");
     check_counters();
 
-    // Power-up, traffic resumes
+    // Power-up under CTRL writes of yet another id. The peers now see the id
+    // taken while the region was off, and traffic resumes.
     peer_delay_min[2] = 30;
     peer_delay_max[2] = 90;
-    power_up();
+    id_writes_up(2'd1);
     check_peer_status(ST_ON);
     start_traffic();
     wait_cycles(800);
+    check_error(3'b000, 3'b001);
+    if (model.cnt_peer_lost != lost)
+      fail($sformatf("power_cycle: %0d peer_lost answers while CTRL writes were refused", model.cnt_peer_lost - lost));
+    for (int state = ST_OFF; state <= ST_POWERING_DOWN; state++)
+      if (model.id_writes[state] == 0)
+        fail($sformatf("power_cycle: no CTRL write fell wholly in power state %0d", state));
+    $display("power_cycle: CTRL writes of a new chiplet id by power state %0d %0d %0d %0d %0d, %0d across a change",
+             model.id_writes[0], model.id_writes[1], model.id_writes[2], model.id_writes[3], model.id_writes[4],
+             model.id_writes_open);
 
     // Drain time-out: peer 2 holds an ACK past the drain, which it sends after
     // the next power-up, ahead of its MARK_ACK
@@ -1069,6 +1128,56 @@ module hanley_rsp_tb;
     drain_behind_credits();
   endtask
 
+  // CTRL writes that change only the chiplet id, back to back through the
+  // power sequences. The id must change only in state 0. The regulator is
+  // slowed so that a whole write fits into states 1 and 4. Writes alternate
+  // between two ids, so that the first one judged in state 0 changes the id
+  // whichever of them a write across the change to state 0 left.
+  task automatic write_chiplet_id(logic [1:0] id);
+    reg_write(A_CTRL, {reg_ctrl[31:3], id, reg_ctrl[0]});
+    wait_cycles(rnd_range(0, 7));
+  endtask
+
+  task automatic id_writes_down(logic [1:0] id);
+    int taken = model.id_writes[ST_OFF];
+    int rise = pwr_rise_cycles;
+    int fall = pwr_fall_cycles;
+    pwr_rise_cycles = 120;
+    pwr_fall_cycles = 120;
+    power_down_request();
+    for (int i = 0; model.id_writes[ST_OFF] == taken; i++) begin
+      if (i == 100) begin
+        fail("power_cycle: the region did not power down under CTRL writes");
+        return;
+      end
+      write_chiplet_id((i % 2) ? 2'd0 : id);
+    end
+    if (reg_ctrl[2:1] != id)
+      write_chiplet_id(id);
+    power_down_wait(12000);
+    pwr_rise_cycles = rise;
+    pwr_fall_cycles = fall;
+  endtask
+
+  task automatic id_writes_up(logic [1:0] id);
+    logic [1:0] kept = reg_ctrl[2:1];
+    int on = model.id_writes[ST_ON];
+    int rise = pwr_rise_cycles;
+    pwr_rise_cycles = 120;
+    power_up_request();
+    for (int i = 0; model.id_writes[ST_ON] == on; i++) begin
+      if (i == 100) begin
+        fail("power_cycle: the region did not power up under CTRL writes");
+        return;
+      end
+      write_chiplet_id((i % 2) ? 2'd0 : id);
+    end
+    power_up_wait(4000);
+    pwr_rise_cycles = rise;
+    if (reg_ctrl[2:1] != kept)
+      fail($sformatf("power_cycle: chiplet id %0d after the power-up, expected %0d", reg_ctrl[2:1], kept));
+  endtask
+
   // One REQ for each reserved flit bit (bit 11 and bits 127:20), each with
   // only that bit set. Every one must be dropped with ERROR bit 0, so an ACK
   // to any of them fails the run.
@@ -1429,6 +1538,7 @@ module hanley_rsp_tb;
     u_sync.issue(1, KIND_RELEASE, SCOPE_REMOTE);
     quiesce();
     late_entry_passes();
+    older_pass_first();
     check_registers();
     check_counters();
   endtask
@@ -1487,9 +1597,91 @@ module hanley_rsp_tb;
     reg_write(A_CTRL, saved_ctrl);
   endtask
 
+  // A pass ends on the flushes of its own epoch and the pass before it
+  // (specification, passes and epochs), so a flush of the pass after it never
+  // holds it up. Each slice flushes one line in a first pass, and one more in
+  // a second pass that begins while the first flush is in flight, so the
+  // second flush takes entry 1. The L2 answers entry 1 600 cycles late, and
+  // the first promotion must be answered while that flush is still out.
+  // Passes alternate epochs, so the second round puts one empty pass ahead
+  // and the older pass has each epoch once.
+  task automatic older_pass_first();
+    logic [31:0] saved_ctrl = reg_ctrl;
+    configure(1'b1, reg_ctrl[2:1], 3'b000);
+    writeback_cycles = 100;
+    u_l2.any_order = 1'b1;
+    u_l2.late_extra = 600;
+    for (int s = 0; s < SLICES; s++)
+      u_l2.late_entry[s] = 1;
+    for (int round = 0; round < 2; round++) begin
+      int answered;
+      bit started;
+      bit held;
+      if (round == 1) begin
+        u_sync.issue(1, KIND_RELEASE, SCOPE_REMOTE, STATUS_DONE);
+        wait_quiet();
+      end
+
+      // First pass: one line per slice
+      for (int s = 0; s < SLICES; s++)
+        u_l2.push_store(s, (63 - round) * 64 + s);
+      wait_cycles(10);
+      answered = u_sync.answered;
+      u_sync.issue(1, KIND_RELEASE, SCOPE_REMOTE, STATUS_DONE);
+      do begin
+        @(posedge clk_l2);
+        started = 1'b1;
+        for (int s = 0; s < SLICES; s++)
+          if (u_l2.flushes_out(s) == 0)
+            started = 1'b0;
+      end while (!started);
+
+      // Second pass: one line per slice, in entry 1. The walker reads rows
+      // in ascending order, so a lower row is out of the first pass's reach
+      // once its flush is out.
+      for (int s = 0; s < SLICES; s++)
+        u_l2.push_store(s, (61 - round) * 64 + s);
+      wait_cycles(10);
+      u_sync.issue(2, KIND_RELEASE, SCOPE_REMOTE, STATUS_DONE);
+      do begin
+        @(posedge clk_l2);
+        held = 1'b1;
+        for (int s = 0; s < SLICES; s++)
+          if (!u_l2.entry_busy[s][1])
+            held = 1'b0;
+      end while (!held && u_sync.answered == answered);
+      if (!held)
+        fail($sformatf("older_pass: round %0d, a second-pass flush was not in entry 1", round));
+
+      // The first answer must come while every entry 1 is still held
+      while (held && u_sync.answered == answered) begin
+        @(posedge clk_l2);
+        for (int s = 0; s < SLICES; s++)
+          if (!u_l2.entry_busy[s][1])
+            held = 1'b0;
+      end
+      if (!held)
+        fail($sformatf("older_pass: round %0d, the first promotion waited for a flush of the next pass", round));
+      $display("older_pass: round %0d, first promotion answered in cycle %0d with every entry 1 held", round,
+               l2_cycle);
+      wait_quiet();
+      wait_flushes();
+    end
+    for (int s = 0; s < SLICES; s++)
+      u_l2.late_entry[s] = -1;
+    u_l2.any_order = 1'b0;
+    u_l2.late_extra = 0;
+    writeback_cycles = WRITEBACK_CYCLES;
+    reg_write(A_CTRL, saved_ctrl);
+  endtask
+
   // R3: sixteen remote requests back to back against slow peers, then
-  // peer give-ups with REQs held back
+  // peer give-ups with REQs held back. A MARK leaves 5 cycles after the
+  // time-out that sends it, when nothing else waits for the TX queue.
+  localparam int MARK_AFTER_EXPIRY = 5;
+
   task automatic run_remote_burst();
+    int marks;
     watchdog_cycles = 30000;
     bring_up();
     for (int p = 0; p < PEERS; p++) begin
@@ -1516,12 +1708,15 @@ module hanley_rsp_tb;
       peer_delay_max[p] = 40;
     end
     peer_mode[0] = PEER_DROP;
+    marks = u_peers.resync_marks;
     for (int i = 0; i < PROMO_SLOTS; i++)
       u_sync.issue(1 + i, KIND_ACQUIRE, SCOPE_REMOTE, STATUS_PEER_LOST);
     wait_quiet();
     peer_mode[0] = PEER_NORMAL;
     check_error(3'b100);
-    given_up_behind_acks();
+    if (u_peers.resync_marks != marks + 1)
+      fail($sformatf("remote_burst: %0d MARKs after the peer wait time-out, expected one", u_peers.resync_marks - marks));
+    given_up_behind_acks(u_peers.last_mark[0] - MARK_AFTER_EXPIRY);
     quiesce();
     check_counters();
   endtask
@@ -1529,25 +1724,31 @@ module hanley_rsp_tb;
   // A peer given up while a REQ to it waits in the collector's output
   // register, because the broadcast engine's holding register cannot empty
   // into the TX queue, must lose that REQ as well. Twelve inbound REQs wait
-  // on held completions, so that the ACKs of the last ten leave in a burst
-  // that blocks the TX queue for ten cycles. The first acquire's wait on
-  // peer 1, which drops REQs, expires inside that burst, while the second
+  // on a held invalidate-all, so that the ACKs of the last ten leave in a
+  // burst that blocks the TX queue for ten cycles. The first acquire's wait
+  // on peer 1, which drops REQs, expires inside that burst, while the second
   // acquire's REQ to peer 0 is in the holding register and its REQ to peer 1
   // in the output register. Peer 1 holds its MARK_ACK meanwhile, so a REQ
   // that survives the give-up reaches it before the link is synchronized.
   //
-  // The collector's 64-cycle ticks start two cycles after rst_l2_n rises,
-  // which gives the expiry cycle. Counted back from it, the completions are
-  // let go 158 cycles ahead, which starts the burst five cycles before the
-  // expiry, and the second acquire is issued 7 cycles ahead.
-  task automatic given_up_behind_acks();
-    longint accepted;
+  // Time-outs fall on the collector's 64-cycle ticks, and the last one in
+  // this run was seen at the port as the MARK that follows it. The first
+  // acquire is issued halfway between ticks, so that its wait begins in the
+  // tick in which its REQ to peer 1 reaches the port, and it expires four
+  // ticks later (PEER_TIMEOUT = 4). A release beforehand leaves no dirty line,
+  // so that the inbound passes finish a fixed time after the L2 lets go of
+  // their invalidate-alls. The L2 lets go 44 cycles ahead of the expiry,
+  // which starts the burst five cycles before it, and the second acquire is
+  // issued 7 cycles ahead. Either figure may move by four cycles.
+  task automatic given_up_behind_acks(longint tick);
     longint expiry;
-    longint tick_zero;
+    sync_op first;
     sync_op second;
     quiesce();
     reg_write(A_PEER_TIMEOUT, 32'h0000_0004);
     writeback_cycles = 20;
+    u_sync.issue(1, KIND_RELEASE, SCOPE_REMOTE, STATUS_DONE);
+    wait_quiet();
     u_l2.hold_completions = 1'b1;
     for (int i = 0; i < INBOUND_PER_PEER; i++)
       for (int p = 0; p < PEERS; p++)
@@ -1556,13 +1757,18 @@ module hanley_rsp_tb;
 
     peer_mode[1] = PEER_DROP;
     mark_answers[1] = 0;
+    while ((l2_cycle - tick) % 64 != 32)
+      @(posedge clk_l2);
     u_sync.issue(1, KIND_ACQUIRE, SCOPE_REMOTE, STATUS_PEER_LOST);
     while (u_sync.pending() > 0)
       @(posedge clk_l2);
-    accepted = model.ops[u_sync.last_tag].accepted;
-    tick_zero = l2_reset_end + 2;
-    expiry = tick_zero + ((accepted + 2 - tick_zero) / 64 + 4) * 64;
-    while (l2_cycle < expiry - 158)
+    first = model.ops[u_sync.last_tag];
+    while (first.req_time[1] < 0 && l2_cycle < first.accepted + 32)
+      @(posedge clk_l2);
+    if (first.req_time[1] < 0)
+      fail("remote_burst: no REQ to peer index 1 within 32 cycles of the first acquire");
+    expiry = tick + ((first.req_time[1] - tick) / 64 + 4) * 64;
+    while (l2_cycle < expiry - 44)
       @(posedge clk_l2);
     u_l2.hold_completions = 1'b0;
     while (l2_cycle < expiry - 7)
@@ -1574,16 +1780,11 @@ module hanley_rsp_tb;
     wait_quiet();
     wait_inbound();
 
-    // The REQ to peer 0 waits behind the burst until the MARK to peer 1 has
-    // gone only when the burst meets the expiry. From some start states of
-    // the gate-level runs the flushes behind the ACKs end earlier and the
-    // burst comes about 13 cycles ahead, so the case is not reached there.
-    // The run says so; the REQ and MARK_ACK checks stay on either way.
+    // When the burst meets the expiry, the REQ to peer 0 leaves only after
+    // the MARK to peer 1
     if (second.req_time[0] < u_peers.last_mark[1])
-      $display("remote_burst: note: the ACK burst missed the expiry on peer 1 (REQ to peer 0 at cycle %0d, MARK to peer 1 at %0d), so the dropped REQ case was not reached",
-               second.req_time[0], u_peers.last_mark[1]);
-    else
-      $display("remote_burst: the wait on peer 1 expired while REQs waited behind the ACKs");
+      fail($sformatf("remote_burst: the ACK burst missed the expiry on peer 1 in cycle %0d (REQ to peer 0 in cycle %0d, MARK to peer 1 in %0d)",
+                     expiry, second.req_time[0], u_peers.last_mark[1]));
     mark_answers[1] = -1;
     peer_mode[1] = PEER_NORMAL;
     writeback_cycles = WRITEBACK_CYCLES;
@@ -1799,9 +2000,50 @@ module hanley_rsp_tb;
     check_counters();
     inbound_one_by_one();
     check_counters();
+    wait_table_turns();
     foreign_transfers();
   endtask
 
+  // The fence wait table answers its ready entries round robin from the one
+  // after the last answered. Eight fences wait in the eight entries for a
+  // release of their own requester each, and the releases end one at a time,
+  // 60 cycles apart, in an order that puts each next ready entry 1 to 7
+  // entries after the last one answered. A ninth fence then takes the entry
+  // answered last. Each release expects one peer, in turn, because no more
+  // than four REQs may be out to a peer. An answer for the wrong entry either
+  // leaves before the ACK of that entry's release or repeats a fence already
+  // answered.
+  task automatic wait_table_turns();
+    int turn[FENCE_WAIT_DEPTH] = '{7, 6, 4, 2, 0, 1, 3, 5};
+    logic [31:0] saved_ctrl = reg_ctrl;
+    longint start;
+    writeback_cycles = 20;
+    u_sync.issue(1, KIND_RELEASE, SCOPE_REMOTE, STATUS_DONE);
+    wait_quiet();
+    start = l2_cycle;
+    for (int entry = 0; entry <= FENCE_WAIT_DEPTH; entry++) begin
+      int ends = (entry < FENCE_WAIT_DEPTH) ? 800 + 60 * turn[entry] : 1340;
+      int sent;
+      configure(1'b1, reg_ctrl[2:1], 3'(1 << (entry % PEERS)));
+      sent = u_peers.reqs_sent[0] + u_peers.reqs_sent[1] + u_peers.reqs_sent[2];
+      for (int p = 0; p < PEERS; p++) begin
+        peer_delay_min[p] = int'(start + ends - l2_cycle);
+        peer_delay_max[p] = peer_delay_min[p];
+      end
+      u_sync.issue(60 + entry, KIND_RELEASE, SCOPE_REMOTE, STATUS_DONE);
+      u_sync.issue(60 + entry, KIND_FENCE, SCOPE_LOCAL);
+      while (u_peers.reqs_sent[0] + u_peers.reqs_sent[1] + u_peers.reqs_sent[2] == sent)
+        @(posedge clk_l2);
+      if (entry == FENCE_WAIT_DEPTH - 1)
+        while (l2_cycle < start + 1280)
+          @(posedge clk_l2);
+    end
+    wait_quiet();
+    writeback_cycles = WRITEBACK_CYCLES;
+    reg_write(A_CTRL, saved_ctrl);
+    check_counters();
+  endtask
+
   // Each peer sends one to four REQs, 30 cycles apart, while the L2 holds
   // its completions, so that every REQ takes the next inbound slot and waits
   // there alone to start. Every REQ must be answered once the L2 lets go.
diff --git a/tb/rsp_tb_pkg.sv b/tb/rsp_tb_pkg.sv
index d66119a..1f17eb2 100644
--- a/tb/rsp_tb_pkg.sv
+++ b/tb/rsp_tb_pkg.sv
@@ -191,6 +191,10 @@ package rsp_tb_pkg;
       return items.size();
     endfunction
 
+    function void set(int index, logic [W-1:0] item);
+      items[index] = item;
+    endfunction
+
     function void clear();
       items.delete();
     endfunction
@@ -261,6 +265,9 @@ package rsp_tb_pkg;
     longint synced_changed;
     int unanswered[PEERS];
 
+    int id_writes[5];
+    int id_writes_open;
+
     int cnt_promotions;
     int cnt_local_only;
     int cnt_peer_lost;
@@ -276,6 +283,9 @@ package rsp_tb_pkg;
       fence_max = 0;
       fences_clean = 0;
       responses_done = 0;
+      for (int state = 0; state < 5; state++)
+        id_writes[state] = 0;
+      id_writes_open = 0;
     endfunction
 
     // Dirty lines
@@ -409,6 +419,31 @@ package rsp_tb_pkg;
       end
     endfunction
 
+    // CTRL.chiplet_id takes a write only in power state 0 (off), and keeps
+    // its value in every other state. A write whose whole access saw one
+    // state is judged, and one across a change of state may go either way.
+    // Returns the fault, or an empty string.
+    function string id_write(logic [1:0] held, logic [1:0] written, logic [1:0] read, bit off, bit busy,
+                             int state_first, int state_last);
+      string states = (state_first == state_last) ? $sformatf("state %0d", state_first) :
+                      $sformatf("states %0d to %0d", state_first, state_last);
+      if (read != held && read != written)
+        return $sformatf("CTRL.chiplet_id reads %0d after a write of %0d over %0d", read, written, held);
+      if (written == held)
+        return "";
+      if (read != held && busy)
+        return $sformatf("CTRL.chiplet_id changed from %0d to %0d in power %s", held, read, states);
+      if (read == held && off)
+        return $sformatf("CTRL.chiplet_id kept %0d against a write of %0d in power state 0", held, written);
+      if (off)
+        id_writes[ST_OFF]++;
+      else if (busy && state_first == state_last && state_first > 0)
+        id_writes[state_first]++;
+      else
+        id_writes_open++;
+      return "";
+    endfunction
+
     // Sync port
     function sync_op add_op(int tag, int requester, logic [1:0] kind, logic scope, longint first_valid);
       sync_op op = new;
diff --git a/tb/tb_peer_link.sv b/tb/tb_peer_link.sv
index 30fae2c..5bd67df 100644
--- a/tb/tb_peer_link.sv
+++ b/tb/tb_peer_link.sv
@@ -208,6 +208,18 @@ module tb_peer_link
     return flit;
   endfunction
 
+  // The peers follow our chiplet id, which changes only while the region is
+  // off, so the flits still queued for us are addressed again
+  function automatic void readdress();
+    for (int p = 0; p < PEERS; p++)
+      for (int i = 0; i < out_queue[p].size(); i++) begin
+        logic [31:0] entry = out_queue[p].at(i);
+        entry[FL_SRC_LSB+:2] = peer_chiplet(p);
+        entry[FL_DST_LSB+:2] = own_id;
+        out_queue[p].set(i, entry);
+      end
+  endfunction
+
   // An L2 reset starts the link epochs again
   function automatic void l2_reset();
     for (int p = 0; p < PEERS; p++) begin
diff --git a/tb/tb_regulator.sv b/tb/tb_regulator.sv
index fe8a1a9..22b564d 100644
--- a/tb/tb_regulator.sv
+++ b/tb/tb_regulator.sv
@@ -27,6 +27,41 @@ module tb_regulator
   int ack_falls;
   int req_low_in_scan;
 
+  // The controller's power state as the ports show it. Off is certain once
+  // the synchronized acknowledge has been low for a few cycles with the
+  // request low, and any other state while the request is high, or while the
+  // rail is still up after a power-down lowered the request. The cycles
+  // between are left undecided.
+  localparam int VIEW_UNSURE = 0;
+  localparam int VIEW_OFF = 1;
+  localparam int VIEW_BUSY = 2;
+  localparam int VIEW_DOWN_ACK = 3;
+  localparam int ACK_SETTLE_CYCLES = 5;
+
+  int view;
+  bit reset_seen;
+  int ack_low_run;
+  int ack_high_run;
+  longint samples;
+  longint off_samples;
+  longint busy_samples;
+  bit link_seen;
+
+  // The state number of PEER_STATUS that the view implies, or -1. The link
+  // is up in states 2 and 3, which power_asked (PEER_CTRL.power as last
+  // written) tells apart.
+  function automatic int state_seen(bit power_asked);
+    if (view == VIEW_OFF)
+      return ST_OFF;
+    if (view == VIEW_DOWN_ACK)
+      return ST_POWERING_DOWN;
+    if (view != VIEW_BUSY)
+      return -1;
+    if (peer_link_en === 1'b1)
+      return power_asked ? ST_ON : ST_DRAINING;
+    return link_seen ? ST_POWERING_DOWN : ST_POWERING_UP;
+  endfunction
+
   function automatic void clear_all();
     moving = 1'b0;
     target = 1'b0;
@@ -37,12 +72,48 @@ module tb_regulator
     ack_rises = 0;
     ack_falls = 0;
     req_low_in_scan = 0;
+    view = VIEW_UNSURE;
+    reset_seen = 1'b0;
+    ack_low_run = 0;
+    ack_high_run = 0;
+    link_seen = 1'b0;
+  endfunction
+
+  // An L2 reset leaves the controller off whatever the rail does, until the
+  // request rises again
+  function automatic void follow_state(bit req);
+    samples++;
+    ack_low_run = pwr_peer_ack ? 0 : ack_low_run + 1;
+    ack_high_run = pwr_peer_ack ? ack_high_run + 1 : 0;
+    if (l2_in_reset || shift_window || scan_mode === 1'b1) begin
+      view = VIEW_UNSURE;
+      reset_seen = l2_in_reset && !shift_window && scan_mode !== 1'b1;
+      return;
+    end
+    if (req) begin
+      if (view != VIEW_BUSY)
+        link_seen = 1'b0;
+      if (peer_link_en === 1'b1)
+        link_seen = 1'b1;
+      view = VIEW_BUSY;
+    end else if (view == VIEW_BUSY)
+      view = (ack_high_run > ACK_SETTLE_CYCLES) ? VIEW_DOWN_ACK : VIEW_UNSURE;
+    else if (view == VIEW_DOWN_ACK && !pwr_peer_ack)
+      view = VIEW_UNSURE;
+    else if (view == VIEW_UNSURE && (reset_seen || ack_low_run >= ACK_SETTLE_CYCLES))
+      view = VIEW_OFF;
+    reset_seen = 1'b0;
+    if (view == VIEW_OFF)
+      off_samples++;
+    if (view == VIEW_BUSY || view == VIEW_DOWN_ACK)
+      busy_samples++;
   endfunction
 
   always @(posedge clk_l2) begin
     bit req;
     req = pwr_peer_req === 1'b1;
     if (l2_live) begin
+      follow_state(req);
       if (!l2_in_reset && $isunknown(pwr_peer_req))
         fail("pwr_peer_req unknown");
       if (scan_mode === 1'b1 && !req)
@@ -86,6 +157,9 @@ module tb_regulator
 
   initial begin
     pwr_peer_ack = 1'b0;
+    samples = 0;
+    off_samples = 0;
+    busy_samples = 0;
     clear_all();
   end
 endmodule
