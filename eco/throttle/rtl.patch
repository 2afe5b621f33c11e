diff -ruN a/rtl/csch_slice_admission.v b/rtl/csch_slice_admission.v
--- a/rtl/csch_slice_admission.v
+++ b/rtl/csch_slice_admission.v
@@ -309,6 +309,7 @@
   reg        refresh_compute_valid;
   reg [9:0]  refresh_compute_index;
   reg        refresh_backlog_any;
+  reg [6:0]  refresh_pending;
   reg [15:0] refresh_outstanding;
 
   always @(posedge clk) begin
@@ -338,6 +339,7 @@
     refresh_read_index <= refresh_issue_index;
     refresh_compute_index <= refresh_read_index;
     refresh_backlog_any <= |refresh_backlog;
+    refresh_pending <= (|refresh_backlog[15:6]) ? 7'd64 : {1'b0, refresh_backlog[5:0]};
     refresh_outstanding <= refresh_granted - refresh_released;
   end
 
@@ -345,6 +347,7 @@
 
   csch_slice_bound_compare u_refresh_compare (
     .outstanding (refresh_outstanding),
+    .pending     (refresh_pending),
     .bound       (bound),
     .admissible  (refresh_within)
   );
diff -ruN a/rtl/csch_slice_bound_compare.v b/rtl/csch_slice_bound_compare.v
--- a/rtl/csch_slice_bound_compare.v
+++ b/rtl/csch_slice_bound_compare.v
@@ -1,16 +1,26 @@
-// Bound compare. A destination is admissible while its outstanding cells
-// (granted less released) leave a positive signed budget under the bound.
-// Every eligibility decision of the slice goes through an instance of this
-// module, and nothing else in the slice uses its result.
+// Bound compare. A destination is admissible while its budget under the
+// bound (taken as 0 when negative) covers its pending window and 8 cells of
+// reserve, or while it has nothing outstanding under a bound above 8. Every
+// eligibility decision of the slice goes through an instance of this module,
+// and nothing else in the slice uses its result.
 module csch_slice_bound_compare (
   input  wire [15:0] outstanding,
+  input  wire [6:0]  pending,
   input  wire [14:0] bound,
   output wire        admissible
 );
 
   wire [15:0] budget;
+  wire [6:0]  needed;
+  wire        covered;
+  wire        idle;
 
+  // The window and reserve need at most 72 cells, so a budget of 128 or more
+  // always covers them and only the low seven bits are compared.
   assign budget = {1'b0, bound} - outstanding;
-  assign admissible = ~budget[15] & (|budget[14:0]);
+  assign needed = pending + 7'd8;
+  assign covered = ~budget[15] & ((|budget[14:7]) | (budget[6:0] >= needed));
+  assign idle = ~|outstanding & (bound > 15'd8);
+  assign admissible = covered | idle;
 
 endmodule
diff -ruN a/rtl/csch_slice_window.v b/rtl/csch_slice_window.v
--- a/rtl/csch_slice_window.v
+++ b/rtl/csch_slice_window.v
@@ -1,7 +1,7 @@
 // Second compute stage. It finds the pick's window, the new counts and the
-// destination's eligibility. A window is min(backlog, budget, 64), so it is
-// 64 when both are 64 or more and otherwise the smaller of two values below
-// 64. Only six-bit compares sit ahead of the adders.
+// destination's eligibility. A window is min(backlog, budget - 8, 64), so it
+// is 64 when both are 64 or more and otherwise the smaller of two values
+// below 64. Only six-bit compares sit ahead of the adders.
 module csch_slice_window (
   input  wire        pick,
   input  wire [15:0] backlog,
@@ -20,50 +20,64 @@
   output wire        eligible
 );
 
-  wire budget_positive;
-  wire budget_large;
-  wire backlog_any;
-  wire backlog_large;
-  wire grantable;
-  wire backlog_smaller;
-  wire full_window;
+  wire       budget_positive;
+  wire       over_reserve;
+  wire       spare_large;
+  wire [5:0] spare;
+  wire       backlog_any;
+  wire       backlog_large;
+  wire       grantable;
+  wire       backlog_smaller;
+  wire       full_window;
 
   assign budget_positive = ~budget[15] & (|budget[14:0]);
-  assign budget_large = ~budget[15] & (|budget[14:6]);
+  assign over_reserve = ~budget[15] & (budget[14:0] > 15'd8);
+  assign spare_large = ~budget[15] & (budget[14:0] >= 15'd72);
+  assign spare = budget[5:0] - 6'd8;
   assign backlog_any = |backlog;
   assign backlog_large = |backlog[15:6];
-  assign grantable = pick & backlog_any & budget_positive;
-  assign backlog_smaller = (backlog[5:0] <= budget[5:0]);
-  assign full_window = backlog_large & budget_large;
+  assign grantable = pick & backlog_any & over_reserve;
+  assign backlog_smaller = (backlog[5:0] <= spare);
+  assign full_window = backlog_large & spare_large;
 
   assign window = ~grantable ? 7'd0 :
                   full_window ? 7'd64 :
-                  (~backlog_large & (budget_large | backlog_smaller)) ? {1'b0, backlog[5:0]} :
-                  {1'b0, budget[5:0]};
+                  (~backlog_large & (spare_large | backlog_smaller)) ? {1'b0, backlog[5:0]} :
+                  {1'b0, spare};
 
   assign new_backlog = backlog - {9'd0, window};
   assign new_granted = granted + {9'd0, window};
   assign credit = budget_positive ? budget[14:0] - {8'd0, window} : 15'd0;
   assign new_inflight = inflight + {9'd0, window};
 
-  // Eligibility. After a window below 64 the backlog or the budget is used
-  // up, so a pick leaves its destination eligible only after a full window,
-  // with backlog left and the bound still above the outstanding cells.
-  wire within_now;
-  wire within_after;
+  // Eligibility. After a window below 64 the backlog is used up or the budget
+  // is down to the reserve, so a pick leaves its destination eligible only
+  // after a full window, with backlog left and room under the bound for the
+  // next pending window.
+  wire [6:0] pending;
+  wire [6:0] pending_after;
+  wire       within_now;
+  wire       within_after;
+
+  assign pending = backlog_large ? 7'd64 : {1'b0, backlog[5:0]};
+  assign pending_after = (|backlog[15:7]) ? 7'd64 : {1'b0, backlog[5:0]};
 
   csch_slice_bound_compare u_compare_now (
     .outstanding (outstanding),
+    .pending     (pending),
     .bound       (bound),
     .admissible  (within_now)
   );
 
   csch_slice_bound_compare u_compare_after (
     .outstanding (outstanding_after),
+    .pending     (pending_after),
     .bound       (bound),
     .admissible  (within_after)
   );
 
-  assign eligible = pick ? (grantable & full_window & (backlog != 16'd64) & within_after) : (backlog_any & within_now);
+  // Two terms rather than a select on pick. Under a select, synthesis shares
+  // one adder between the two compares and puts the pick decode in front of it.
+  assign eligible = (grantable & full_window & (backlog != 16'd64) & within_after) | (~pick & backlog_any & within_now);
 
 endmodule
