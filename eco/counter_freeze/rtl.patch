--- a/rtl/top/txc_ring_node.sv
+++ b/rtl/top/txc_ring_node.sv
@@ -72,6 +72,7 @@
   // RING REGISTERS
   logic [6:0] ctrl_limit_q;
   logic       ctrl_count_enable_q;
+  logic       ctrl_freeze_q;              // holds the counter and peak shadows
   logic       cmd_invalidate_q;
   logic       status_done_q;
   logic [COUNTERS-1:0][31:0] shadow_counter_q;
@@ -127,7 +128,7 @@
     read_value = '0;
     case (offset)
       8'h00:   read_value = {24'h545843, ring_node_id};
-      8'h04:   read_value = {23'd0, ctrl_count_enable_q, 1'b0, ctrl_limit_q};
+      8'h04:   read_value = {22'd0, ctrl_freeze_q, ctrl_count_enable_q, 1'b0, ctrl_limit_q};
       8'h08:   read_value = {31'd0, cmd_invalidate_q};
       8'h0C:   read_value = {29'd0, config_current, shadow_ready_q, status_done_q};
       8'h10:   read_value = shadow_counter_q[0];
@@ -266,12 +267,14 @@
     if (!rst_n_q) begin
       ctrl_limit_q        <= 7'h40;
       ctrl_count_enable_q <= 1'b1;
+      ctrl_freeze_q       <= 1'b0;
       cmd_invalidate_q    <= 1'b0;
       status_done_q       <= 1'b0;
     end else begin
       if (write_ctrl) begin
         ctrl_limit_q        <= ring_in_data[6:0];
         ctrl_count_enable_q <= ring_in_data[8];
+        ctrl_freeze_q       <= ring_in_data[9];
       end
       if (inv_complete) begin
         cmd_invalidate_q <= 1'b0;
@@ -287,6 +290,8 @@
   end
 
   // SNAPSHOT TRANSFER
+  // Freeze holds only the counter and peak shadows. The ready and done
+  // shadows and the handshake go on, so an invalidate still completes.
   assign snap_land = snap_req_q & snap_ack_sync;
 
   always_ff @(posedge ring_clk) begin
@@ -305,10 +310,12 @@
       end else if (snap_land) begin
         snap_req_q        <= 1'b0;
         snap_fresh_q      <= snap_clean_q & !cfg_load;
-        shadow_counter_q  <= snap_data[255:0];
         shadow_ready_q    <= snap_data[256];
         shadow_inv_done_q <= snap_data[257];
-        shadow_peak_q     <= snap_data[264:258];
+        if (!ctrl_freeze_q) begin
+          shadow_counter_q <= snap_data[255:0];
+          shadow_peak_q    <= snap_data[264:258];
+        end
       end
       if (cfg_load) begin
         snap_clean_q <= 1'b0;
