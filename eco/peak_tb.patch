diff --git a/tb/hanley_rsp_tb.sv b/tb/hanley_rsp_tb.sv
--- a/tb/hanley_rsp_tb.sv
+++ b/tb/hanley_rsp_tb.sv
@@ -749,9 +749,7 @@
         fail($sformatf("workload: %0d lines drained per 1,000 cycles, below 97 per entry", rate));
     end
     $display("FIGURE flush_entries %0d", FLUSH_ENTRIES);
-    for (int p = 0; p < PEERS; p++)
-      peer_req_pct[p] = 20;
-    wait_cycles(600);
+    peak_phase();
     quiesce();
     $display("workload: %0d promotions, %0d fences without contention, %0d inbound REQs answered",
              model.cnt_promotions, model.fences_clean, model.cnt_inbound);
@@ -764,6 +762,114 @@
     check_error(3'b000);
   endtask
 
+  // Peak window for the power sign-off, which takes its power between the two FIGURE lines. Every
+  // source runs as fast as the design takes it. Each slice is offered a store in every cycle, which
+  // the tracker takes whenever its write buffer has room, within FLUSH_ENTRIES lines in rows of
+  // their own. That is the smallest working set that keeps every flush entry busy, so passes are as
+  // short as full-rate flushing allows and promotions and inbound REQs turn over fastest. All 16
+  // promotion slots stay taken. Each peer keeps four REQs outstanding to us, the most the protocol
+  // allows, and the adapter returns every credit at once. The four-REQ limit and the pass time then
+  // set the flit rate of both queues, since each peer's REQs and our ACKs to them turn over once per
+  // flush-and-invalidate pass.
+  localparam int PEAK_CYCLES = 3000;
+  localparam int PEAK_SETTLE_MAX = 12000;
+
+  bit peak_on;
+  longint peak_cycles;
+  longint peak_stores;
+  longint peak_flushes;
+  longint peak_entries;
+  longint peak_slots;
+  longint peak_outstanding;
+  longint peak_promotions;
+  longint peak_tx_flits;
+  longint peak_rx_flits;
+
+  initial begin
+    peak_on = 1'b0;
+    peak_cycles = 0;
+    peak_stores = 0;
+    peak_flushes = 0;
+    peak_entries = 0;
+    peak_slots = 0;
+    peak_outstanding = 0;
+    peak_promotions = 0;
+    peak_tx_flits = 0;
+    peak_rx_flits = 0;
+  end
+
+  always @(posedge clk_l2)
+    if (peak_on) begin
+      peak_cycles++;
+      peak_stores += $countones(slc_dirty_valid & slc_dirty_ready);
+      peak_flushes += $countones(slc_flush_valid & slc_flush_ready);
+      for (int s = 0; s < SLICES; s++)
+        peak_entries += u_l2.flushes_out(s);
+      peak_slots += model.promotions_open();
+      peak_outstanding += u_peers.inbound_open();
+      if (sync_rsp_valid === 1'b1 && sync_rsp_ready && sync_rsp_data[SY_SCOPE_BIT])
+        peak_promotions++;
+      if (peer_tx_valid === 1'b1)
+        peak_tx_flits++;
+      if (peer_rx_valid === 1'b1)
+        peak_rx_flits++;
+    end
+
+  task automatic peak_phase();
+    int acked[PEERS];
+    int inbound;
+    int waited = 0;
+    bit steady;
+    real stores;
+    real entries;
+    real outstanding;
+    store_pct = 100;
+    working_rows = FLUSH_ENTRIES;
+    working_cols = 1;
+    issue_open = PROMO_SLOTS;
+    for (int p = 0; p < PEERS; p++) begin
+      acked[p] = u_peers.inbound_acked[p];
+      peer_req_pct[p] = 100;
+    end
+
+    // The first four REQs of each peer wait for the long pass that the drain window leaves
+    // behind, so the window opens once the second four have been answered too
+    do begin
+      @(posedge clk_l2);
+      waited++;
+      steady = 1'b1;
+      for (int p = 0; p < PEERS; p++)
+        if (u_peers.inbound_acked[p] < acked[p] + 2 * INBOUND_PER_PEER)
+          steady = 1'b0;
+    end while (!steady && waited < PEAK_SETTLE_MAX);
+    if (!steady) begin
+      fail($sformatf("workload: peer REQs not turning over %0d cycles into the peak phase", waited));
+      return;
+    end
+
+    inbound = model.cnt_inbound;
+    $display("FIGURE peak_start_ns %0d", $time);
+    peak_on = 1'b1;
+    wait_cycles(PEAK_CYCLES);
+    peak_on = 1'b0;
+    $display("FIGURE peak_end_ns %0d", $time);
+
+    stores = real'(peak_stores) / real'(SLICES * peak_cycles);
+    entries = real'(peak_entries) / real'(SLICES * FLUSH_ENTRIES * peak_cycles);
+    outstanding = real'(peak_outstanding) / real'(PEERS * peak_cycles);
+    $display("workload: peak window of cycles %0d to %0d, %0d cycles after the drain window", l2_cycle - peak_cycles,
+             l2_cycle, waited);
+    $display("workload: peak stores %0.3f and flushes %0.4f per slice and cycle, %0.1f%% of flush entries busy",
+             stores, real'(peak_flushes) / real'(SLICES * peak_cycles), 100.0 * entries);
+    $display("workload: peak %0.1f promotions open and %0d answered, %0.2f REQs of each peer open and %0d answered",
+             real'(peak_slots) / real'(peak_cycles), peak_promotions, outstanding, model.cnt_inbound - inbound);
+    $display("workload: peak flits per cycle %0.4f TX and %0.4f RX", real'(peak_tx_flits) / real'(peak_cycles),
+             real'(peak_rx_flits) / real'(peak_cycles));
+    if (stores < 0.85 || entries < 0.9 || outstanding < 3.5 || peak_slots < longint'(PROMO_SLOTS - 1) * peak_cycles ||
+        peak_promotions == 0 || model.cnt_inbound == inbound)
+      fail("workload: the peak window did not run at the peak");
+  endtask
+
   // Traffic that the reset runs interrupt
   task automatic start_traffic();
     store_pct = 4;
