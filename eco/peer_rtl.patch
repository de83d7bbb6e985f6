diff --git a/rtl/hanley_rsp.sv b/rtl/hanley_rsp.sv
index b6d083b..12fdb60 100644
--- a/rtl/hanley_rsp.sv
+++ b/rtl/hanley_rsp.sv
@@ -349,9 +349,11 @@ module hanley_rsp
   logic [1:0]        ack_in_peer;
   logic [SLOT_W-1:0] ack_in_slot;
   logic              ack_in_gen;
+  logic [PEERS-1:0]  ack_answered;
   logic [PEERS-1:0]  link_synced;
   logic [PEERS-1:0]  link_resync;
   logic              err_unexpected;
+  logic              err_stray_ack;
   logic              region_idle;
 
   rsp_collector u_collector (
@@ -395,7 +397,9 @@ module hanley_rsp
     .ack_in_peer      (ack_in_peer),
     .ack_in_slot      (ack_in_slot),
     .ack_in_gen       (ack_in_gen),
+    .ack_answered     (ack_answered),
     .ev_inbound_done  (ev_inbound_done),
+    .err_stray_ack    (err_stray_ack),
     .err_peer_timeout (err_peer_timeout)
   );
 
@@ -462,7 +466,7 @@ module hanley_rsp
     .ev_peer_lost        (ev_peer_lost),
     .ev_fence_done       (ev_fence_done),
     .ev_inbound_done     (ev_inbound_done),
-    .err_unexpected_flit (err_unexpected),
+    .err_unexpected_flit (err_unexpected || err_stray_ack),
     .err_drain_timeout   (err_drain_timeout),
     .err_peer_timeout    (err_peer_timeout)
   );
@@ -484,6 +488,7 @@ module hanley_rsp
     .scan_mode         (scan_mode),
     .collector_idle    (collector_idle),
     .region_idle       (region_idle),
+    .rx_valid          (peer_rx_valid),
     .link_resync       (|link_resync),
     .region_on         (region_on),
     .region_up         (region_up),
@@ -552,6 +557,7 @@ module hanley_rsp
     .ack_in_peer    (region_ack_in_peer),
     .ack_in_slot    (region_ack_in_slot),
     .ack_in_gen     (region_ack_in_gen),
+    .ack_answered   (ack_answered),
     .link_synced    (region_link_synced),
     .err_unexpected (region_err_unexpected),
     .idle           (region_idle_raw),
diff --git a/rtl/rsp_ahb_bridge.sv b/rtl/rsp_ahb_bridge.sv
index 5ba9dd7..c33494d 100644
--- a/rtl/rsp_ahb_bridge.sv
+++ b/rtl/rsp_ahb_bridge.sv
@@ -246,7 +246,10 @@ module rsp_ahb_bridge (
     end
   end
 
-  // The held fields have been stable since before the toggle flipped.
+  // The address and direction are written at the clk_fab edge that flips the request toggle for a
+  // read, and the write data at the edge that flips it for a write. They are taken here on the
+  // synchronized toggle, at least two clk_l2 edges after that flip, and the crossing is bounded to
+  // one L2 period.
   always_ff @(posedge clk_l2) begin
     if (new_request) begin
       reg_write <= hold_write;
diff --git a/rtl/rsp_bcast.sv b/rtl/rsp_bcast.sv
index 368c6f9..8680f1f 100644
--- a/rtl/rsp_bcast.sv
+++ b/rtl/rsp_bcast.sv
@@ -2,11 +2,12 @@
 // One flit a cycle goes into the TX queue, by priority: ACKs for inbound slots, MARK_ACK answers,
 // MARKs after the link comes up, then REQs for promotion slots. RX flits are decoded into a
 // two-entry buffer and handled in order, with REQs going to the collector's inbound slots and ACKs
-// from a synchronized peer to the collector. A peer is synchronized once its MARK_ACK has arrived
-// with the epoch of the last MARK sent to it. Until then its ACKs are dropped and REQs to it are
-// held, as they are while four REQs to it are unacknowledged. A resynchronization after a peer
-// wait time-out drops the REQs to that peer not yet queued and sends it a new MARK, which waits
-// while an earlier MARK to that peer has not yet left through the port register.
+// from a synchronized peer to the collector, which reports back those that answered a REQ
+// outstanding to that peer. A peer is synchronized once its MARK_ACK has arrived with the epoch of
+// the last MARK sent to it. Until then its ACKs are dropped and REQs to it are held, as they are
+// while four REQs to it are unacknowledged. A resynchronization after a peer wait time-out drops
+// the REQs to that peer not yet queued and sends it a new MARK, which waits while an earlier MARK
+// to that peer has not yet left through the port register.
 module rsp_bcast
   import rsp_pkg::*;
 (
@@ -40,6 +41,7 @@ module rsp_bcast
   output logic [1:0]        ack_in_peer,
   output logic [SLOT_W-1:0] ack_in_slot,
   output logic              ack_in_gen,
+  input  logic [PEERS-1:0]  ack_answered,
   output logic [PEERS-1:0]  link_synced,
   output logic              err_unexpected,
   output logic              idle,
@@ -300,26 +302,23 @@ module rsp_bcast
   logic             link_seen;
   logic [2:0]       unacked [PEERS];
   logic             main_synced;
-  logic             main_unacked;
   logic             main_ack;
-  logic             main_ack_counted;
 
   always_comb begin
     main_synced = 1'b0;
-    main_unacked = 1'b0;
     for (int k = 0; k < PEERS; k++) begin
       if (main_peer == 2'(k)) begin
         main_synced = link_synced[k] && !link_resync[k];
-        main_unacked = (unacked[k] != 3'd0);
       end
     end
   end
 
   assign main_ack = main_take && !main_bad && (main_kind == FLIT_ACK) && main_synced;
-  assign main_ack_counted = main_ack && main_unacked;
 
   // The open flags are registered from the next count, so they equal a decode of the count itself.
   // The count restarts at zero with the MARK_ACK, since every ACK owed before it has been dropped.
+  // It falls only for an ACK that the collector has matched to an outstanding REQ. That answer
+  // comes back two cycles after the ACK was taken here, which only keeps the peer closed longer.
   logic [PEERS-1:0] mark_ack_match;
   logic [PEERS-1:0] synced_next;
   logic [2:0]       unacked_next [PEERS];
@@ -334,7 +333,7 @@ module rsp_bcast
         unacked_next[k] = '0;
       end else begin
         unacked_next[k] = unacked[k] + 3'(req_valid && req_ready && (req_peer == 2'(k)))
-                          - 3'(main_ack_counted && (main_peer == 2'(k)));
+                          - 3'(ack_answered[k]);
       end
       peer_open[k] = link_en && open_flag[k];
     end
@@ -395,11 +394,11 @@ module rsp_bcast
       ack_in_gen <= 1'b0;
       err_unexpected <= 1'b0;
     end else begin
-      ack_in_valid <= main_ack_counted;
+      ack_in_valid <= main_ack;
       ack_in_peer <= main_peer;
       ack_in_slot <= main_slot;
       ack_in_gen <= main_gen;
-      err_unexpected <= main_take && (main_bad || (main_ack && !main_ack_counted));
+      err_unexpected <= main_take && main_bad;
     end
   end
 
diff --git a/rtl/rsp_collector.sv b/rtl/rsp_collector.sv
index 70898c5..530d5b6 100644
--- a/rtl/rsp_collector.sv
+++ b/rtl/rsp_collector.sv
@@ -2,7 +2,8 @@
 // Each promotion slot runs its phases in the order of its kind. A local phase sends one numbered
 // start to the partitions, and a peer phase sends one REQ per expected peer and waits for the ACKs
 // of its generation. Each of the twelve inbound slots runs one flush-and-invalidate start for a
-// peer's REQ and then asks the broadcast engine for the ACK. Since at most 28 starts are open at
+// peer's REQ and then asks the broadcast engine for the ACK, or frees itself without one if the
+// region was down in any cycle while it was busy. Since at most 28 starts are open at
 // once, a start counts as reached when the oldest partition done number is 0 to 31 ahead of it
 // (mod 64), and the slot leaves its wait in the first cycle this holds. When a peer wait times
 // out, every slot that still waits for that peer gives it up in the next cycle, and the link to
@@ -61,9 +62,11 @@ module rsp_collector
   input  logic [1:0]                ack_in_peer,
   input  logic [SLOT_W-1:0]         ack_in_slot,
   input  logic                      ack_in_gen,
+  output logic [PEERS-1:0]          ack_answered,
 
   // Status and events
   output logic                      ev_inbound_done,
+  output logic                      err_stray_ack,
   output logic                      err_peer_timeout
 );
 
@@ -101,6 +104,7 @@ module rsp_collector
   logic [SLOT_W-1:0]  in_slot [INBOUND];
   logic               in_gen [INBOUND];
   logic [START_W-1:0] in_num [INBOUND];
+  logic               in_silent [INBOUND];
 
   // Start numbering
   logic [START_W-1:0] last_num;
@@ -395,6 +399,10 @@ module rsp_collector
   end
 
   // Inbound slots
+  // A slot that sees the region down while busy has lost the link its REQ came on, and the peer
+  // index may name another chiplet after the next power-up. It still runs its pass to the end, so
+  // that the open starts and the MARK_ACK order stay as counted, and then frees itself without an
+  // ACK, which also keeps it out of CNT_INBOUND.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       for (int j = 0; j < INBOUND; j++) begin
@@ -402,15 +410,20 @@ module rsp_collector
         in_slot[j] <= '0;
         in_gen[j] <= 1'b0;
         in_num[j] <= '0;
+        in_silent[j] <= 1'b0;
       end
     end else begin
       for (int j = 0; j < INBOUND; j++) begin
+        if ((in_state[j] != I_IDLE) && !region_up) begin
+          in_silent[j] <= 1'b1;
+        end
         case (in_state[j])
           I_IDLE: begin
             if (in_req_valid && in_req_ready && (alloc_pick == INBOUND_W'(j))) begin
               in_state[j] <= I_START;
               in_slot[j] <= in_req_slot;
               in_gen[j] <= in_req_gen;
+              in_silent[j] <= 1'b0;
             end
           end
           I_START: begin
@@ -421,7 +434,7 @@ module rsp_collector
           end
           I_LOCAL: begin
             if (in_reached[j]) begin
-              in_state[j] <= I_ACK;
+              in_state[j] <= in_silent[j] ? I_IDLE : I_ACK;
             end
           end
           default: begin
@@ -438,6 +451,12 @@ module rsp_collector
   end
 
   // Peer phase of each promotion slot
+  // An ACK answers a REQ only while its slot still expects that peer with the same generation and
+  // the REQ has left the output register for the broadcast engine. Every other ACK from a
+  // synchronized peer changes no slot, is reported as unexpected, and leaves the broadcast
+  // engine's count of that peer as it is, since that count falls only on ack_answered.
+  logic             ack_in_queued;
+  logic             ack_in_live;
   logic [PEERS-1:0] ack_hit [PROMO_SLOTS];
   logic [PEERS-1:0] req_hit [PROMO_SLOTS];
   logic [PEERS-1:0] unsent_drop [PROMO_SLOTS];
@@ -446,12 +465,15 @@ module rsp_collector
   logic [PEERS-1:0] expect_left [PROMO_SLOTS];
   logic [PROMO_SLOTS-1:0] promo_timed_out;
 
+  assign ack_in_queued = req_valid && (req_peer == ack_in_peer) && (req_slot == ack_in_slot);
+  assign ack_in_live = ack_in_valid && !ack_in_queued;
+
   always_comb begin
     peer_timed_out = '0;
     for (int s = 0; s < PROMO_SLOTS; s++) begin
       for (int k = 0; k < PEERS; k++) begin
-        ack_hit[s][k] = ack_in_valid && (ack_in_slot == SLOT_W'(s)) && (ack_in_peer == 2'(k))
-                        && (ack_in_gen == promo_gen[s]) && promo_sent[s][k];
+        ack_hit[s][k] = ack_in_live && (ack_in_slot == SLOT_W'(s)) && (ack_in_peer == 2'(k))
+                        && (ack_in_gen == promo_gen[s]) && promo_sent[s][k] && promo_expect[s][k];
         req_hit[s][k] = req_load && req_onehot[s] && (req_first_peer[s] == 2'(k));
       end
       unsent_drop[s] = region_on ? '0 : (promo_expect[s] & ~promo_sent[s]);
@@ -465,6 +487,26 @@ module rsp_collector
     end
   end
 
+  // Matched ACKs back to the broadcast engine, and the others flagged
+  logic [PEERS-1:0] ack_hit_peer;
+
+  always_comb begin
+    ack_hit_peer = '0;
+    for (int s = 0; s < PROMO_SLOTS; s++) begin
+      ack_hit_peer = ack_hit_peer | ack_hit[s];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ack_answered <= '0;
+      err_stray_ack <= 1'b0;
+    end else begin
+      ack_answered <= ack_hit_peer;
+      err_stray_ack <= ack_in_valid && !(|ack_hit_peer);
+    end
+  end
+
   // Give-up and link resynchronization
   // A peer is given up for every slot at once and gets a new MARK, because a REQ given up may still
   // be answered. This is also done while the link still waits for its MARK_ACK, since that MARK or
diff --git a/rtl/rsp_peer_pwr.sv b/rtl/rsp_peer_pwr.sv
index 7b47c85..23d1471 100644
--- a/rtl/rsp_peer_pwr.sv
+++ b/rtl/rsp_peer_pwr.sv
@@ -2,8 +2,9 @@
 // The region starts off: clamps on, reset held, clock gate closed, link and power request low.
 // Power-up raises pwr_peer_req, waits for the acknowledge, runs the region's clock under reset for
 // 16 cycles, opens the clamps, then releases the reset and raises peer_link_en. Power-down drains
-// with the link up until the collector and region are idle or the drain time-out ends, then
-// reverses the sequence and waits for the acknowledge to fall before the region counts as off.
+// with the link up until the collector and region are idle with no flit arriving, or the drain
+// time-out ends. The link falls and the clamps close at that edge, and the sequence then reverses
+// and waits for the acknowledge to fall before the region counts as off.
 module rsp_peer_pwr (
   input  logic        clk,
   input  logic        rst_n,
@@ -20,6 +21,7 @@ module rsp_peer_pwr (
   // Drain status
   input  logic        collector_idle,
   input  logic        region_idle,
+  input  logic        rx_valid,
 
   // Link epoch, advanced at each power-up and each resynchronization of a peer
   input  logic        link_resync,
@@ -65,6 +67,9 @@ module rsp_peer_pwr (
   logic [15:0] drain_left;
   logic       drain_expired;
   logic       all_idle;
+  logic       rx_seen;
+  logic       drain_quiet;
+  logic       drain_end;
 
   rsp_sync2 u_ack_sync (
     .clk      (clk),
@@ -88,14 +93,25 @@ module rsp_peer_pwr (
     if (!rst_n) begin
       drain_prescale <= '0;
       all_idle <= 1'b0;
+      rx_seen <= 1'b0;
     end else begin
       drain_prescale <= drain_prescale + 4'd1;
       all_idle <= collector_idle && region_idle;
+      rx_seen <= rx_valid;
     end
   end
 
   assign drain_expired = (drain_left == 16'd0);
 
+  // End of the drain
+  // At the edge where the link falls, the idle snapshot is two cycles old, and the region still
+  // takes a flit at that edge. The flit taken at the edge before (rx_seen) and the one on the pins
+  // now therefore also hold the link up. Only link_q, clamp_q and the error flag load on the pin,
+  // so that they can stand near the peer pins and the clamps, and the state follows one cycle
+  // later, when no flit can arrive any more.
+  assign drain_quiet = all_idle && !rx_seen && !rx_valid;
+  assign drain_end = (state == S_DRAIN) && step[0] && link_q && (drain_quiet || drain_expired);
+
   // Sequencer
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -160,10 +176,12 @@ module rsp_peer_pwr (
           if ((&drain_prescale) && (drain_left != 16'd0)) begin
             drain_left <= drain_left - 16'd1;
           end
-          if (step[0] && (all_idle || drain_expired)) begin
-            err_drain_timeout <= !all_idle;
+          if (drain_end) begin
+            err_drain_timeout <= !drain_quiet;
             link_q <= 1'b0;
             clamp_q <= 1'b1;
+          end
+          if (!link_q) begin
             step <= '0;
             state <= S_DOWN_RESET;
           end
diff --git a/rtl/rsp_peer_region.sv b/rtl/rsp_peer_region.sv
index a6654a6..9d3e17c 100644
--- a/rtl/rsp_peer_region.sv
+++ b/rtl/rsp_peer_region.sv
@@ -32,6 +32,7 @@ module rsp_peer_region
   output logic [1:0]        ack_in_peer,
   output logic [SLOT_W-1:0] ack_in_slot,
   output logic              ack_in_gen,
+  input  logic [PEERS-1:0]  ack_answered,
 
   // Status
   output logic [PEERS-1:0]  link_synced,
@@ -92,6 +93,7 @@ module rsp_peer_region
     .ack_in_peer         (ack_in_peer),
     .ack_in_slot         (ack_in_slot),
     .ack_in_gen          (ack_in_gen),
+    .ack_answered        (ack_answered),
     .link_synced         (link_synced),
     .err_unexpected      (err_unexpected),
     .idle                (bcast_idle),
