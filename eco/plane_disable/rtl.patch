--- a/rtl/csch_grant.v
+++ b/rtl/csch_grant.v
@@ -172,9 +172,9 @@
   wire [127:0] drain;
   wire [255:0] load;
 
-  // Every plane takes part. The plane-disable register of the next revision
-  // enters here, as the inverse of its bits.
-  wire [15:0] plane_enable = 16'hffff;
+  // Planes taking part. The register never disables all 16.
+  wire [15:0] plane_disable;
+  wire [15:0] plane_enable = ~plane_disable;
 
   csch_grant_select u_select (
     .core_clk     (core_clk),
@@ -219,24 +219,25 @@
 
   // Registers
   csch_grant_config u_config (
-    .core_clk     (core_clk),
-    .core_rst_n   (reset_n),
-    .scan_en      (scan_en),
-    .cfg_valid    (cfg_valid),
-    .cfg_write    (cfg_write),
-    .cfg_addr     (cfg_addr),
-    .cfg_wdata    (cfg_wdata),
-    .cfg_ack      (cfg_ack),
-    .cfg_rdata    (cfg_rdata),
-    .sweep_active (sweep_active),
-    .load         (load),
-    .sent0        (gnt0_valid),
-    .sent0_odd    (gnt0_data[10]),
-    .sent0_window (gnt0_data[22:16]),
-    .sent1        (gnt1_valid),
-    .sent1_odd    (gnt1_data[10]),
-    .sent1_window (gnt1_data[22:16]),
-    .drain        (drain)
+    .core_clk      (core_clk),
+    .core_rst_n    (reset_n),
+    .scan_en       (scan_en),
+    .cfg_valid     (cfg_valid),
+    .cfg_write     (cfg_write),
+    .cfg_addr      (cfg_addr),
+    .cfg_wdata     (cfg_wdata),
+    .cfg_ack       (cfg_ack),
+    .cfg_rdata     (cfg_rdata),
+    .sweep_active  (sweep_active),
+    .load          (load),
+    .sent0         (gnt0_valid),
+    .sent0_odd     (gnt0_data[10]),
+    .sent0_window  (gnt0_data[22:16]),
+    .sent1         (gnt1_valid),
+    .sent1_odd     (gnt1_data[10]),
+    .sent1_window  (gnt1_data[22:16]),
+    .drain         (drain),
+    .plane_disable (plane_disable)
   );
 
 endmodule
--- a/rtl/csch_grant_config.v
+++ b/rtl/csch_grant_config.v
@@ -20,7 +20,8 @@
   input  wire         sent1_odd,
   input  wire [6:0]   sent1_window,
 
-  output wire [127:0] drain
+  output wire [127:0] drain,
+  output reg  [15:0]  plane_disable
 );
 
   // Request register
@@ -77,6 +78,26 @@
     end
   endgenerate
 
+  // Plane disable. It is loaded on the edge that raises cfg_ack, as the drain
+  // rates are, so the upper byte of the write data is taken beside the
+  // request register. That byte is read only in the cycle after cfg_valid, so
+  // it needs no enable. A write of all ones is dropped, so that some plane
+  // stays enabled.
+  reg  [7:0]  request_data_upper;
+  wire [15:0] plane_data = {request_data_upper, request_data};
+
+  always @(posedge core_clk) begin
+    request_data_upper <= cfg_wdata[15:8];
+  end
+
+  always @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      plane_disable <= 16'd0;
+    end else if (request_valid & request_write & (request_address == 8'h10) & ~&plane_data) begin
+      plane_disable <= plane_data;
+    end
+  end
+
   // Grant counts, taken as grants leave
   reg  [15:0] lane0_grants;
   reg  [15:0] lane1_grants;
@@ -158,6 +179,7 @@
       read_value = load[16 * request_address[3:0] +: 16];
     end else begin
       case (request_address)
+        8'h10: read_value = plane_disable;
         8'h11: read_value = {15'd0, sweep_active};
         8'h12: read_value = slice_cells[15:0];
         8'h13: read_value = slice_cells[31:16];
--- a/rtl/csch_grant_select.v
+++ b/rtl/csch_grant_select.v
@@ -3,7 +3,7 @@
 // the pointer's next position, and the order is registered. In the cycle of the
 // choice a balanced tournament over the enabled planes finds the first and the
 // second plane in that order. Lane 0 takes the first, and lane 1 the second when
-// lane 0 also chooses, else the first.
+// lane 0 also chooses and there is one, else the first.
 module csch_grant_select (
   input  wire         core_clk,
   input  wire         core_rst_n,
@@ -22,6 +22,7 @@
   reg  [14:0]  at_or_after_pointer;
   reg  [15:0]  chosen0;
   reg  [15:0]  chosen1;
+  reg          shared;
 
   wire [255:0] next_load;
   wire [14:0]  next_pointer;
@@ -48,6 +49,10 @@
     end
   end
 
+  // Both lanes on one plane, which happens only when it is the only enabled
+  // one. Its load then takes lane 0's window alone.
+  wire [6:0] window1_alone = shared ? 7'd0 : window1;
+
   // Plane loads. A load below its drain rate drops to what is added in this
   // cycle, and any other load takes drain and window in one saturating sum.
   genvar p;
@@ -55,7 +60,7 @@
     for (p = 0; p < 16; p = p + 1) begin : plane
       wire [15:0] current = plane_load[16 * p +: 16];
       wire [7:0]  rate = drain[8 * p +: 8];
-      wire [6:0]  window = ({7{chosen0[p]}} & window0) | ({7{chosen1[p]}} & window1);
+      wire [6:0]  window = ({7{chosen0[p]}} & window0) | ({7{chosen1[p]}} & window1_alone);
       wire [15:0] added = {5'd0, window, 4'd0};
       wire        below = current < {8'd0, rate};
       wire [16:0] sum = {1'b0, current} - {9'd0, rate} + {1'b0, added};
@@ -148,9 +153,11 @@
     if (!core_rst_n) begin
       chosen0 <= 16'd0;
       chosen1 <= 16'd0;
+      shared <= 1'b0;
     end else begin
       chosen0 <= choose0 ? winner : 16'd0;
-      chosen1 <= choose1 ? (choose0 ? runner_up : winner) : 16'd0;
+      chosen1 <= choose1 ? ((choose0 & (|runner_up)) ? runner_up : winner) : 16'd0;
+      shared <= choose0 & choose1 & ~|runner_up;
     end
   end
 
