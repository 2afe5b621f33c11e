--- a/rtl/csch_grant.v
+++ b/rtl/csch_grant.v
@@ -172,9 +172,11 @@
   wire [127:0] drain;
   wire [255:0] load;
 
-  // Every plane takes part. The plane-disable register of the next revision
-  // enters here, as the inverse of its bits.
+  // Every plane enters the tournament. Disabled planes are put behind the
+  // enabled ones in the order that the tournament reads instead.
   wire [15:0] plane_enable = 16'hffff;
+  wire [15:0] plane_disable;
+  wire [15:0] next_plane_disable;
 
   csch_grant_select u_select (
     .core_clk     (core_clk),
@@ -184,7 +186,9 @@
     .window0      (chosen0_window),
     .window1      (chosen1_window),
     .drain        (drain),
-    .plane_enable (plane_enable),
+    .plane_enable  (plane_enable),
+    .plane_disable (plane_disable),
+    .next_disable  (next_plane_disable),
     .plane0       (chosen0_plane),
     .plane1       (chosen1_plane),
     .load         (load)
@@ -219,24 +223,26 @@
 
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
+    .core_clk           (core_clk),
+    .core_rst_n         (reset_n),
+    .scan_en            (scan_en),
+    .cfg_valid          (cfg_valid),
+    .cfg_write          (cfg_write),
+    .cfg_addr           (cfg_addr),
+    .cfg_wdata          (cfg_wdata),
+    .cfg_ack            (cfg_ack),
+    .cfg_rdata          (cfg_rdata),
+    .sweep_active       (sweep_active),
+    .load               (load),
+    .sent0              (gnt0_valid),
+    .sent0_odd          (gnt0_data[10]),
+    .sent0_window       (gnt0_data[22:16]),
+    .sent1              (gnt1_valid),
+    .sent1_odd          (gnt1_data[10]),
+    .sent1_window       (gnt1_data[22:16]),
+    .drain              (drain),
+    .plane_disable      (plane_disable),
+    .next_plane_disable (next_plane_disable)
   );
 
 endmodule
--- a/rtl/csch_grant_config.v
+++ b/rtl/csch_grant_config.v
@@ -20,7 +20,9 @@
   input  wire         sent1_odd,
   input  wire [6:0]   sent1_window,
 
-  output wire [127:0] drain
+  output wire [127:0] drain,
+  output reg  [15:0]  plane_disable,
+  output wire [15:0]  next_plane_disable
 );
 
   // Request register
@@ -77,6 +79,28 @@
     end
   endgenerate
 
+  // Plane disable. It is loaded on the edge that raises cfg_ack, as the drain
+  // rates are, so the upper byte of the write data is taken beside the
+  // request register. That byte is read only in the cycle after cfg_valid, so
+  // it needs no enable. A write of all ones is dropped, so that some plane
+  // stays enabled.
+  reg  [7:0]  request_data_upper;
+  wire [15:0] plane_data = {request_data_upper, request_data};
+  wire        plane_write = request_valid & request_write & (request_address == 8'h10) & ~&plane_data;
+
+  always @(posedge core_clk) begin
+    request_data_upper <= cfg_wdata[15:8];
+  end
+
+  // The plane choice also registers a flag one cycle ahead, so it takes the
+  // value for the next cycle as well. A choice in the cycle of cfg_ack obeys
+  // the write.
+  assign next_plane_disable = !core_rst_n ? 16'd0 : plane_write ? plane_data : plane_disable;
+
+  always @(posedge core_clk) begin
+    plane_disable <= next_plane_disable;
+  end
+
   // Grant counts, taken as grants leave
   reg  [15:0] lane0_grants;
   reg  [15:0] lane1_grants;
@@ -180,12 +204,13 @@
     .gated_clk   (answer_gated_clock)
   );
 
+  // PLANE_DISABLE is ORed in behind the other reads, which are kept whole
+  // with their reset so that the ECO reuses their gates.
+  (* keep *) wire [15:0] answer_value = core_rst_n ? read_value : 16'd0;
+  wire read_planes = core_rst_n & (request_address == 8'h10);
+
   always @(posedge answer_gated_clock) begin
-    if (!core_rst_n) begin
-      cfg_rdata <= 16'd0;
-    end else begin
-      cfg_rdata <= read_value;
-    end
+    cfg_rdata <= answer_value | ({16{read_planes}} & plane_disable);
   end
 
   always @(posedge core_clk) begin
--- a/rtl/csch_grant_select.v
+++ b/rtl/csch_grant_select.v
@@ -2,8 +2,10 @@
 // computed and compared in all pairs, ties going to the plane nearer at or after
 // the pointer's next position, and the order is registered. In the cycle of the
 // choice a balanced tournament over the enabled planes finds the first and the
-// second plane in that order. Lane 0 takes the first, and lane 1 the second when
-// lane 0 also chooses, else the first.
+// second plane in that order. Between the registered order and the tournament a
+// disabled plane is put behind every enabled one, so the tournament itself sees
+// every plane. Lane 0 takes the first, and lane 1 the second when lane 0 also
+// chooses and more than one plane is enabled, else the first.
 module csch_grant_select (
   input  wire         core_clk,
   input  wire         core_rst_n,
@@ -13,6 +15,8 @@
   input  wire [6:0]   window1,
   input  wire [127:0] drain,
   input  wire [15:0]  plane_enable,
+  input  wire [15:0]  plane_disable,
+  input  wire [15:0]  next_disable,
   output wire [3:0]   plane0,
   output wire [3:0]   plane1,
   output wire [255:0] load
@@ -22,6 +26,8 @@
   reg  [14:0]  at_or_after_pointer;
   reg  [15:0]  chosen0;
   reg  [15:0]  chosen1;
+  reg          single;
+  reg          shared;
 
   wire [255:0] next_load;
   wire [14:0]  next_pointer;
@@ -75,7 +81,13 @@
   assign load = plane_load;
 
   // Pairwise order for the next cycle. Bit 16i+j is set when plane i is ahead
-  // of plane j, and only the pairs with i < j have a register.
+  // of plane j, and only the pairs with i < j have a register. In the cycle of
+  // the choice every plane is put ahead of a disabled one and behind an
+  // enabled one if disabled itself, and the registered order stands between
+  // two enabled planes. The order among disabled planes is never used, since
+  // lane 1 takes no second plane when one plane alone is enabled.
+  wire [15:0] enable = ~plane_disable;
+
   genvar i;
   genvar j;
   generate
@@ -95,7 +107,7 @@
             end
           end
 
-          assign ahead[16 * i + j] = leads;
+          assign ahead[16 * i + j] = (leads & enable[i]) | ~enable[j];
         end else if (i > j) begin : mirrored
           assign ahead[16 * i + j] = ~ahead[16 * j + i];
         end else begin : diagonal
@@ -143,25 +155,66 @@
   assign winner = first[4];
   assign runner_up = second[4];
 
-  // Choices
+  // One plane enabled in the next cycle, found by halves: at each level a
+  // group has some enabled plane, or more than one. The register never
+  // disables all 16, so one and no more is enough.
+  wire [15:0] next_enable = ~next_disable;
+  wire [30:0] some;
+  wire [30:0] several;
+  wire        next_single;
+
+  genvar node;
+  generate
+    for (node = 0; node < 31; node = node + 1) begin : count
+      if (node >= 15) begin : leaf
+        assign some[node] = next_enable[node - 15];
+        assign several[node] = 1'b0;
+      end else begin : pair
+        assign some[node] = some[2 * node + 1] | some[2 * node + 2];
+        assign several[node] = several[2 * node + 1] | several[2 * node + 2] |
+                               (some[2 * node + 1] & some[2 * node + 2]);
+      end
+    end
+  endgenerate
+
+  assign next_single = ~several[0];
+
+  always @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      single <= 1'b0;
+    end else begin
+      single <= next_single;
+    end
+  end
+
+  // Choices. With one plane enabled, both lanes take it, and lane 1 is left
+  // out of chosen1 so that the plane's load adds lane 0's window alone. The
+  // base choice of lane 1 is kept whole, with its reset, for the ECO.
+  (* keep *) wire [15:0] by_order1 = !core_rst_n ? 16'd0 :
+                                     choose1 ? (choose0 ? runner_up : winner) : 16'd0;
+
   always @(posedge core_clk) begin
     if (!core_rst_n) begin
       chosen0 <= 16'd0;
-      chosen1 <= 16'd0;
+      shared <= 1'b0;
     end else begin
       chosen0 <= choose0 ? winner : 16'd0;
-      chosen1 <= choose1 ? (choose0 ? runner_up : winner) : 16'd0;
+      shared <= choose0 & choose1 & single;
     end
   end
 
+  always @(posedge core_clk) begin
+    chosen1 <= by_order1 & ~{16{choose0 & single}};
+  end
+
   // Plane numbers
   assign plane0[0] = |(chosen0 & 16'haaaa);
   assign plane0[1] = |(chosen0 & 16'hcccc);
   assign plane0[2] = |(chosen0 & 16'hf0f0);
   assign plane0[3] = |(chosen0 & 16'hff00);
-  assign plane1[0] = |(chosen1 & 16'haaaa);
-  assign plane1[1] = |(chosen1 & 16'hcccc);
-  assign plane1[2] = |(chosen1 & 16'hf0f0);
-  assign plane1[3] = |(chosen1 & 16'hff00);
+  assign plane1[0] = |(chosen1 & 16'haaaa) | (shared & plane0[0]);
+  assign plane1[1] = |(chosen1 & 16'hcccc) | (shared & plane0[1]);
+  assign plane1[2] = |(chosen1 & 16'hf0f0) | (shared & plane0[2]);
+  assign plane1[3] = |(chosen1 & 16'hff00) | (shared & plane0[3]);
 
 endmodule
