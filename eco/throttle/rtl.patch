diff -ruN a/rtl/csch_slice_admission.v b/rtl/csch_slice_admission.v
--- a/rtl/csch_slice_admission.v
+++ b/rtl/csch_slice_admission.v
@@ -242,7 +242,6 @@
     .outstanding_after (compute_after),
     .inflight          (compute_inflight),
     .budget            (compute_budget),
-    .bound             (bound),
     .window            (window),
     .new_backlog       (new_backlog),
     .new_granted       (new_granted),
@@ -291,7 +290,8 @@
   assign write = compute_valid;
   assign write_bank = compute_index[1:0];
   assign write_word = compute_index[9:2];
-  // The credit is a budget left after the window, never negative and below 2^15
+  // The credit is the budget left after the reserve and the window, never
+  // negative and below 2^15
   assign count_wdata = {writeback_granted, writeback_inflight, 1'b0, writeback_credit, writeback_backlog};
   assign occupancy_wdata = {writeback_released, writeback_arrived};
 
@@ -309,6 +309,8 @@
   reg        refresh_compute_valid;
   reg [9:0]  refresh_compute_index;
   reg        refresh_backlog_any;
+  reg        refresh_backlog_large;
+  reg [5:0]  refresh_backlog_low;
   reg [15:0] refresh_outstanding;
 
   always @(posedge clk) begin
@@ -338,15 +340,19 @@
     refresh_read_index <= refresh_issue_index;
     refresh_compute_index <= refresh_read_index;
     refresh_backlog_any <= |refresh_backlog;
+    refresh_backlog_large <= |refresh_backlog[15:6];
+    refresh_backlog_low <= refresh_backlog[5:0];
     refresh_outstanding <= refresh_granted - refresh_released;
   end
 
   wire refresh_within;
 
   csch_slice_bound_compare u_refresh_compare (
-    .outstanding (refresh_outstanding),
-    .bound       (bound),
-    .admissible  (refresh_within)
+    .outstanding   (refresh_outstanding),
+    .backlog_large (refresh_backlog_large),
+    .backlog_low   (refresh_backlog_low),
+    .bound         (bound),
+    .admissible    (refresh_within)
   );
 
   // Eligibility updates are registered so that the bound compare ends at a
diff -ruN a/rtl/csch_slice_apply.v b/rtl/csch_slice_apply.v
--- a/rtl/csch_slice_apply.v
+++ b/rtl/csch_slice_apply.v
@@ -1,7 +1,7 @@
 // First compute stage. It applies a report to the forwarded counts and derives
-// the outstanding cells, the in-flight count and the budget under the bound.
-// Both outcomes of each occupancy compare are computed side by side, so the
-// newer-than test only selects at the end.
+// the outstanding cells, the in-flight count and the budget under the bound,
+// less the 8 cells held in reserve. Both outcomes of each occupancy compare
+// are computed side by side, so the newer-than test only selects at the end.
 module csch_slice_apply (
   input  wire [1:0]  kind,
   input  wire [31:0] payload,
@@ -69,9 +69,19 @@
   assign inflight_kept = granted - arrived;
   assign inflight_taken = granted - report_arrived;
 
+  wire [15:0] full_budget;
+
   assign outstanding = take_released ? outstanding_taken : outstanding_kept;
   assign outstanding_after = take_released ? after_taken : after_kept;
-  assign budget = take_released ? budget_taken : budget_kept;
+  assign full_budget = take_released ? budget_taken : budget_kept;
   assign inflight = take_arrived ? inflight_taken : inflight_kept;
 
+  // Reserve. The low three bits pass through, so only bits 15:3 count down.
+  // A budget near -32768 would wrap to a large positive value, so a negative
+  // budget keeps its sign bit.
+  wire [12:0] reserved_high;
+
+  assign reserved_high = full_budget[15:3] - 13'd1;
+  assign budget = {reserved_high[12] | full_budget[15], reserved_high[11:0], full_budget[2:0]};
+
 endmodule
diff -ruN a/rtl/csch_slice_bound_compare.v b/rtl/csch_slice_bound_compare.v
--- a/rtl/csch_slice_bound_compare.v
+++ b/rtl/csch_slice_bound_compare.v
@@ -1,16 +1,30 @@
-// Bound compare. A destination is admissible while its outstanding cells
-// (granted less released) leave a positive signed budget under the bound.
-// Every eligibility decision of the slice goes through an instance of this
-// module, and nothing else in the slice uses its result.
+// Bound compare of the refresh lane. A destination is admissible while its
+// budget under the bound covers its pending window, min(backlog, 64), and 8
+// cells of reserve, or while it has nothing outstanding under a bound above 8.
+// The main lane compares the reserved budget of the compute stage instead.
 module csch_slice_bound_compare (
   input  wire [15:0] outstanding,
+  input  wire        backlog_large,
+  input  wire [5:0]  backlog_low,
   input  wire [14:0] bound,
   output wire        admissible
 );
 
   wire [15:0] budget;
+  wire        reserve_met;
+  wire [6:0]  spare;
+  wire        covered;
+  wire        idle;
 
+  // A budget of 128 or more covers any window and the reserve, so below that
+  // only its low seven bits count. Less the reserve they leave a spare of 64
+  // or more, which covers a full window, or a spare to compare with a smaller
+  // backlog.
   assign budget = {1'b0, bound} - outstanding;
-  assign admissible = ~budget[15] & (|budget[14:0]);
+  assign reserve_met = |budget[6:3];
+  assign spare = {budget[6:3] - 4'd1, budget[2:0]};
+  assign covered = ~budget[15] & ((|budget[14:7]) | (reserve_met & (spare[6] | (~backlog_large & (spare[5:0] >= backlog_low)))));
+  assign idle = ~|outstanding & (bound > 15'd8);
+  assign admissible = covered | idle;
 
 endmodule
diff -ruN a/rtl/csch_slice_window.v b/rtl/csch_slice_window.v
--- a/rtl/csch_slice_window.v
+++ b/rtl/csch_slice_window.v
@@ -1,7 +1,8 @@
 // Second compute stage. It finds the pick's window, the new counts and the
-// destination's eligibility. A window is min(backlog, budget, 64), so it is
-// 64 when both are 64 or more and otherwise the smaller of two values below
-// 64. Only six-bit compares sit ahead of the adders.
+// destination's eligibility. The budget arrives less the 8-cell reserve, so
+// a window is min(backlog, budget, 64). It is 64 when both are 64 or more and
+// otherwise the smaller of two values below 64. Only six-bit compares sit
+// ahead of the adders.
 module csch_slice_window (
   input  wire        pick,
   input  wire [15:0] backlog,
@@ -10,7 +11,6 @@
   input  wire [15:0] outstanding_after,
   input  wire [15:0] inflight,
   input  wire [15:0] budget,
-  input  wire [14:0] bound,
 
   output wire [6:0]  window,
   output wire [15:0] new_backlog,
@@ -46,23 +46,21 @@
   assign credit = budget_positive ? budget[14:0] - {8'd0, window} : 15'd0;
   assign new_inflight = inflight + {9'd0, window};
 
-  // Eligibility. After a window below 64 the backlog or the budget is used
-  // up, so a pick leaves its destination eligible only after a full window,
-  // with backlog left and the bound still above the outstanding cells.
+  // Eligibility. A destination is admissible while the budget covers its
+  // pending window, min(backlog, 64), or while nothing is outstanding under a
+  // positive budget. A pick leaves it eligible only after a full window,
+  // which takes 64 off both the backlog and a budget of at least 64, so the
+  // six-bit compare of the window serves after the pick too. The budget left
+  // is then positive when it has a bit set above 127 or below 64.
+  wire idle_now;
+  wire idle_after;
   wire within_now;
   wire within_after;
 
-  csch_slice_bound_compare u_compare_now (
-    .outstanding (outstanding),
-    .bound       (bound),
-    .admissible  (within_now)
-  );
-
-  csch_slice_bound_compare u_compare_after (
-    .outstanding (outstanding_after),
-    .bound       (bound),
-    .admissible  (within_after)
-  );
+  assign idle_now = ~|outstanding & budget_positive;
+  assign within_now = budget_large | (~budget[15] & ~backlog_large & backlog_smaller) | idle_now;
+  assign idle_after = ~|outstanding_after & (|budget[5:0]);
+  assign within_after = (|budget[14:7]) | (~|backlog[15:7] & backlog_smaller) | idle_after;
 
   assign eligible = pick ? (grantable & full_window & (backlog != 16'd64) & within_after) : (backlog_any & within_now);
 
