diff --git a/rtl/rsp_regs.sv b/rtl/rsp_regs.sv
index 36cb83b..a1df34b 100644
--- a/rtl/rsp_regs.sv
+++ b/rtl/rsp_regs.sv
@@ -72,6 +72,12 @@ module rsp_regs
   assign write_peer_timeout = reg_valid && reg_write && (reg_addr == ADDR_PEER_TIMEOUT);
   assign write_error = reg_valid && reg_write && (reg_addr == ADDR_ERROR);
 
+  // The broadcast engine uses the chiplet id live, so the field takes a write only while the peer
+  // region is off (PEER_STATUS.state 0). In any other state a CTRL write leaves the id as it is.
+  logic chiplet_id_writable;
+
+  assign chiplet_id_writable = (st_peer_state == 3'd0);
+
   // Configuration registers
   always_ff @(posedge clk_l2) begin
     if (!rst_l2_n) begin
@@ -80,7 +86,9 @@ module rsp_regs
       cfg_peer_mask <= '0;
     end else if (write_ctrl) begin
       cfg_enable <= reg_wdata[0];
-      cfg_chiplet_id <= reg_wdata[2:1];
+      if (chiplet_id_writable) begin
+        cfg_chiplet_id <= reg_wdata[2:1];
+      end
       cfg_peer_mask <= reg_wdata[6:4];
     end
   end
