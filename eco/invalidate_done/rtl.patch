--- a/rtl/top/txc_ring_node.sv
+++ b/rtl/top/txc_ring_node.sv
@@ -66,6 +66,7 @@
   logic [7:0] offset;
   logic    write_ctrl;
   logic    write_cmd;
+  logic    write_request;                 // CMD write of 1
   logic [RING_DATA_W-1:0] read_value;
   packet_t taken;
 
@@ -90,6 +91,10 @@
   logic       pull_sync;
   logic       pull_seen_q;
   logic       cfg_load;
+  logic       cfg_invalidate;
+  logic       clear_owed_q;               // a word with invalidate 0 is due to the core
+  logic       clear_load;
+  logic       clear_in_flight;
   logic       inv_complete;
 
   // SNAPSHOT TRANSFER
@@ -123,6 +128,7 @@
   assign offset     = ring_in_addr[7:0];
   assign write_ctrl = take & hit & ring_in_write & (offset == 8'h04);
   assign write_cmd  = take & hit & ring_in_write & (offset == 8'h08);
+  assign write_request = write_cmd & ring_in_data[0];
 
   always_comb begin
     read_value = '0;
@@ -218,11 +224,17 @@
   );
 
   // CONFIGURATION TRANSFER
-  // Done counts only from a snapshot requested after the last transfer landed,
-  // so a done flag left from an earlier invalidate is never taken for this one.
-  assign cfg_load       = (cfg_state_q == CFG_IDLE) & cfg_pending_q & !cfg_ack_sync;
-  assign config_current = (cfg_state_q == CFG_IDLE) & !cfg_pending_q;
-  assign inv_complete   = cmd_invalidate_q & snap_fresh_q & shadow_inv_done_q & config_current;
+  // The core clears its done flag only when it copies a word with invalidate
+  // 0. After every done, and after a ring reset, such a word is therefore sent
+  // before any word that requests an invalidate, and done counts only from a
+  // snapshot requested after it landed. Other transfers leave the snapshots
+  // alone, so writes to CTRL never delay done.
+  assign cfg_load        = (cfg_state_q == CFG_IDLE) & cfg_pending_q & !cfg_ack_sync;
+  assign cfg_invalidate  = cmd_invalidate_q & !clear_owed_q;
+  assign clear_load      = cfg_load & !cfg_invalidate;
+  assign clear_in_flight = (cfg_state_q != CFG_IDLE) & !cfg_data_q[8];
+  assign config_current  = (cfg_state_q == CFG_IDLE) & !cfg_pending_q;
+  assign inv_complete    = cmd_invalidate_q & snap_fresh_q & shadow_inv_done_q & !clear_owed_q;
 
   always_ff @(posedge ring_clk) begin
     if (!rst_n_q) begin
@@ -232,7 +244,8 @@
       pull_seen_q   <= 1'b0;
     end else begin
       pull_seen_q <= pull_sync;
-      cfg_pending_q <= write_ctrl | write_cmd | inv_complete | (pull_sync & !pull_seen_q) | (cfg_pending_q & !cfg_load);
+      cfg_pending_q <= write_ctrl | write_cmd | inv_complete | (pull_sync & !pull_seen_q) | (cfg_pending_q & !cfg_load)
+                       | (cfg_load & clear_owed_q & cmd_invalidate_q);
       case (cfg_state_q)
         CFG_IDLE: begin
           if (cfg_load) begin
@@ -253,9 +266,21 @@
     end
   end
 
+  // A request written while the clearing word is due follows that word. One
+  // written at the edge that sets done is merged into the invalidate just done.
+  always_ff @(posedge ring_clk) begin
+    if (!rst_n_q) begin
+      clear_owed_q <= 1'b1;
+    end else if (inv_complete && !write_request) begin
+      clear_owed_q <= 1'b1;
+    end else if (cfg_load) begin
+      clear_owed_q <= 1'b0;
+    end
+  end
+
   always_ff @(posedge ring_clk) begin
     if (cfg_load) begin
-      cfg_data_q <= {cmd_invalidate_q, ctrl_count_enable_q, ctrl_limit_q};
+      cfg_data_q <= {cfg_invalidate, ctrl_count_enable_q, ctrl_limit_q};
     end
   end
 
@@ -306,10 +331,10 @@
     end else begin
       if (!snap_req_q && !snap_ack_sync) begin
         snap_req_q   <= 1'b1;
-        snap_clean_q <= (cfg_state_q == CFG_IDLE) & !cfg_load;
+        snap_clean_q <= !clear_in_flight;
       end else if (snap_land) begin
         snap_req_q        <= 1'b0;
-        snap_fresh_q      <= snap_clean_q & !cfg_load;
+        snap_fresh_q      <= snap_clean_q & !clear_load;
         shadow_ready_q    <= snap_data[256];
         shadow_inv_done_q <= snap_data[257];
         if (!ctrl_freeze_q) begin
@@ -317,7 +342,7 @@
           shadow_peak_q    <= snap_data[264:258];
         end
       end
-      if (cfg_load) begin
+      if (clear_load) begin
         snap_clean_q <= 1'b0;
         snap_fresh_q <= 1'b0;
       end
