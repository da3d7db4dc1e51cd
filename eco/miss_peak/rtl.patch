diff --git a/rtl/top/txc_core_ctrl.sv b/rtl/top/txc_core_ctrl.sv
index 36e69a4..d72491b 100644
--- a/rtl/top/txc_core_ctrl.sv
+++ b/rtl/top/txc_core_ctrl.sv
@@ -14,10 +14,11 @@ module txc_core_ctrl
   output logic         cfg_pull,
   input  logic         snap_req,
   output logic         snap_ack,
-  output logic [257:0] snap_data,
+  output logic [264:0] snap_data,
 
   // CONFIGURATION
   output logic [6:0]   miss_limit,
+  input  logic [6:0]   miss_outstanding,
   output logic         config_loaded,
   output logic         hold,
 
@@ -81,7 +82,8 @@ module txc_core_ctrl
   logic [3:0]  slice_idle_q;
   logic [COUNTERS-1:0][2:0]  increment;
   logic [COUNTERS-1:0][31:0] counter_q;
-  logic [257:0] snap_data_q;
+  logic [6:0]   miss_peak_q;
+  logic [264:0] snap_data_q;
   logic         snap_clk;
 
   // SYNCHRONIZERS
@@ -205,6 +207,15 @@ module txc_core_ctrl
     end
   end
 
+  // MISS PEAK
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      miss_peak_q <= '0;
+    end else if (count_enable_q && miss_outstanding > miss_peak_q) begin
+      miss_peak_q <= miss_outstanding;
+    end
+  end
+
   // SNAPSHOT HANDSHAKE
   // Reset holds the acknowledge low while the ring's request may be high, so
   // the copy is also held off in reset. The word then stays as the ring node
@@ -227,7 +238,7 @@ module txc_core_ctrl
   );
 
   always_ff @(posedge snap_clk) begin
-    snap_data_q <= {inv_done_q, port_en, counter_q};
+    snap_data_q <= {miss_peak_q, inv_done_q, port_en, counter_q};
   end
 
   assign snap_ack  = snap_ack_q;
diff --git a/rtl/top/txc_miss_table.sv b/rtl/top/txc_miss_table.sv
index e411d9f..71b3657 100644
--- a/rtl/top/txc_miss_table.sv
+++ b/rtl/top/txc_miss_table.sv
@@ -29,6 +29,7 @@ module txc_miss_table
   output logic [63:0]           lookup_data,
 
   // STATUS
+  output logic [6:0]            outstanding,
   output logic                  idle
 );
 
@@ -255,6 +256,7 @@ module txc_miss_table
   assign l2_req_line  = out_q.line;
   assign l2_req_id    = out_q.id;
 
+  assign outstanding = outstanding_q;
   assign idle = !(|in_valid_q) & (occupancy_q == '0) & (outstanding_q == 7'd0) & !out_valid_q & !stage_valid_q;
 
 endmodule
diff --git a/rtl/top/txc_ring_node.sv b/rtl/top/txc_ring_node.sv
index 0bd6455..80a2f9c 100644
--- a/rtl/top/txc_ring_node.sv
+++ b/rtl/top/txc_ring_node.sv
@@ -27,7 +27,7 @@ module txc_ring_node
   input  logic                   cfg_pull,
   output logic                   snap_req,
   input  logic                   snap_ack,
-  input  logic [257:0]           snap_data
+  input  logic [264:0]           snap_data
 );
 
   localparam int COUNTERS = 8;
@@ -77,6 +77,7 @@ module txc_ring_node
   logic [COUNTERS-1:0][31:0] shadow_counter_q;
   logic       shadow_ready_q;
   logic       shadow_inv_done_q;
+  logic [6:0] shadow_peak_q;
   logic       config_current;
 
   // CONFIGURATION TRANSFER
@@ -137,6 +138,7 @@ module txc_ring_node
       8'h24:   read_value = shadow_counter_q[5];
       8'h28:   read_value = shadow_counter_q[6];
       8'h2C:   read_value = shadow_counter_q[7];
+      8'h30:   read_value = {25'd0, shadow_peak_q};
       default: read_value = '0;
     endcase
   end
@@ -295,6 +297,7 @@ module txc_ring_node
       shadow_counter_q  <= '0;
       shadow_ready_q    <= 1'b0;
       shadow_inv_done_q <= 1'b0;
+      shadow_peak_q     <= '0;
     end else begin
       if (!snap_req_q && !snap_ack_sync) begin
         snap_req_q   <= 1'b1;
@@ -305,6 +308,7 @@ module txc_ring_node
         shadow_counter_q  <= snap_data[255:0];
         shadow_ready_q    <= snap_data[256];
         shadow_inv_done_q <= snap_data[257];
+        shadow_peak_q     <= snap_data[264:258];
       end
       if (cfg_load) begin
         snap_clean_q <= 1'b0;
diff --git a/rtl/top/txc_top.sv b/rtl/top/txc_top.sv
index fedf2d5..8c1ba0c 100644
--- a/rtl/top/txc_top.sv
+++ b/rtl/top/txc_top.sv
@@ -120,7 +120,8 @@ module txc_top (
   logic             cfg_pull;
   logic             snap_req;
   logic             snap_ack;
-  logic [257:0]     snap_data;
+  logic [264:0]     snap_data;
+  logic [6:0]       miss_outstanding;
 
   // RESET
   txc_reset #(
@@ -181,6 +182,7 @@ module txc_top (
     .lookup_valid      (lookup_valid),
     .lookup_first      (lookup_first),
     .lookup_data       (lookup_data),
+    .outstanding       (miss_outstanding),
     .idle              (miss_idle)
   );
 
@@ -247,6 +249,7 @@ module txc_top (
     .snap_ack             (snap_ack),
     .snap_data            (snap_data),
     .miss_limit           (miss_limit),
+    .miss_outstanding     (miss_outstanding),
     .config_loaded        (config_loaded),
     .hold                 (hold),
     .slice_evt_hit        (slice_evt_hit),
