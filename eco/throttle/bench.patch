--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -117,13 +117,17 @@
                                        bits 0, no unknown bits while valid
 sequence numbers                       each grant starts where the destination's last one
                                        ended, from 0 after every core reset
-window upper limit                     at most min(backlog, budget, 64) from every report
-                                       accepted before the grant, which also checks the
-                                       bound invariant and that cells granted never exceed
-                                       cells enqueued
-window lower limit (16-cycle rule)     at least min(backlog, budget, 64) from the reports
-                                       accepted 16 or more cycles before it, when nothing
-                                       contends (see below)
+whole windows                          min(backlog, 64) for the backlog after one of the
+                                       enqueue reports accepted before the grant, or that
+                                       window cut at budget - 8 where the interface allows
+                                       a cut, which also checks that cells granted never
+                                       exceed cells enqueued
+budget                                 8 cells left of the largest budget that the reports
+                                       and bound writes allow, which also checks the bound
+                                       invariant
+window lower limit (16-cycle rule)     at least min(backlog, 64, budget - 8) from the
+                                       reports accepted 16 or more cycles before it, when
+                                       nothing contends (see below)
 plane choice                           the model's choice for the cycle three before the
                                        grant, while both lanes have been ready since the
                                        last core reset; otherwise only that it is known
@@ -385,9 +389,10 @@
        report after it, or a newer release before an older one. One
        destination each in slices 0, 2 and 3 (bound 512) held at its bound
        and then released in 12 steps of 1 to 7 cells.
-     - No grant past the bound, and a grant again after each report of
-       releases only. Each partly released destination is granted up to
-       exactly its bound plus the cells released.
+     - No grant past the fill that the throttle allows, and a grant again
+       after each report of releases only. Each partly released destination
+       is granted its next window exactly when the released cells make room
+       for it.
      - R1
    * - ``hot_bank``
      - 48 destinations of slice 1, all in bank 0, with a report to that bank
@@ -475,6 +480,15 @@
      - Ring access time with slot waits, ``OCC_DROPPED`` read after every
        drop near a carry, every read during the reset aborted, the exact
        pick order of each round.
+   * - ``throttle``
+     - Destinations of slice 1 brought to a margin of 0, -1 and +1 by an
+       enqueue report and by a release, small reports to one more, all
+       while the slice keeps picking. Races of a report with a pick on
+       slice 2, and a backlog above a small bound on slice 3 (see ECO
+       revision).
+     - Each destination granted exactly what the throttle allows, the
+       16-cycle rule on the uncontended reports, 20, 62 or no cells in a
+       race.
      -
 
 R3 is also covered by the assertion ``read_write_apart`` in both SRAM
@@ -1116,6 +1130,93 @@
 the ten planted faults is caught by its own check in the instance where it
 was planted, in about 21 s for each target with three threads.
 
+ECO revision
+------------
+
+The ECO revision is built from the base sources with the patches of its
+series, and its bench is the base bench with the changes below. The results
+above are those of the base revision.
+
+Throttle
+~~~~~~~~
+
+A pick now grants min(backlog, 64, budget - 8) with the counts that its
+compute sees. A destination is chosen only while its pending window and 8
+cells fit in its budget, or while it has nothing outstanding and a budget of
+9 or more. A window is therefore either a whole pending window or one cut at
+budget - 8. For each destination the model keeps the enqueued count after
+each enqueue report that is not yet granted in full, and marks a count once
+the 16-cycle rule says that its report was applied. A whole window must
+equal the pending window of one of these counts and leave 8 cells of the
+largest budget that the reports and bound writes allow. A cut window must
+equal budget - 8 for a budget within the allowed range, and it needs a
+cause: nothing outstanding, a smaller pending window before it (an enqueue
+report that arrived between the choice and the compute), or a bound write in
+progress. With the lane ready for 16 cycles, the window must be at least
+min(pending, budget - 8) from the marked counts. We take the enqueue reports
+of one destination to be applied in the order in which the port took them.
+The interface implies this but does not state it.
+
+A report can now make an eligible destination ineligible by raising its
+pending window. The starvation check therefore counts a destination as
+certain to be eligible only when its budget holds the largest pending window
+that its unsettled reports allow, or when it has nothing outstanding.
+
+The ``release`` run expects the fill that the throttle gives rather than the
+bound. A destination of slice 1 with a bound of 128 stops at 64, 128 and
+192 cells in its three rounds, and a destination held at a bound of 512
+stops at 448 cells and gets its next window when 8 cells are released.
+
+The ``throttle`` run works on slice 1 with a bound of 3,000. Three
+destinations are filled to 2,960 cells with none released. Six more
+destinations of the slice hold large backlogs and no releases, so the slice
+keeps picking throughout. Before each step the bench lets their cells go
+with one report each and then waits 30 cycles. Enqueue reports of 32, 33
+and 31 cells then leave the three a margin of 0, -1 and +1, the margin being
+the budget less the pending window and the 8 cells. The first and third must
+be granted their window and the second must not, until one released cell
+brings it to 0. Next the three get a whole window of 64 cells with no room
+for it, and releases bring their margins to 0, -1 and +1 again. The reports
+are 20 cycles apart, so none contends, and a grant that comes 16 or more
+cycles after its report is checked against the 16-cycle rule. A fourth
+destination of the slice then gets 16 reports of 1 to 40 cells, 17 to 26
+cycles apart, while the other picks are in flight, and at least one of its
+grants must be checked against the rule.
+
+Meanwhile slice 2, with a bound of 100 and traffic on eight other
+destinations, runs 16 races. One destination holds 30 cells granted and not
+released, gets 20 cells, and 0 to 19 cycles later 44 more, which make a
+pending window of 64 that does not fit in its budget of 70. A pick that
+misses the second report grants 20 cells, a pick whose compute sees it
+grants 62 (the budget less 8), and no pick is made once the report is
+applied first. Any other grant is an error. A release clears each race.
+Slice 3 runs the interface's example. A destination with 33 cells gets
+nothing under a bound of 8, then 32 cells under a bound of 40 with nothing
+outstanding, and its last cell only after its first released one.
+
+Each new check was run once with the model moved off the specification by
+``+model_fault=NAME``, seed 1, and failed:
+
+==========  ==================================  ===============================================
+fault       change to the model                 first error
+==========  ==================================  ===============================================
+window      window expected one cell larger     destination 0x007 granted 37 cells: pending
+                                                after each report 37, budget 0 to 1024
+reserve     reserve of 9 cells                  destination 0x580 granted 32 cells: pending
+                                                after each report 32, budget 40 to 40, and
+                                                then granted 2992 at a margin of 0, expected
+                                                2960
+rule        one more cell from the reports      destination 0x580 granted 16 cells, reports
+            16 cycles old                       16 cycles old allow 17
+settle      no report marked as applied         no grant of destination 0x46f was checked
+                                                against the 16-cycle rule
+==========  ==================================  ===============================================
+
+The bench of the ECO revision also fails on the base RTL. In ``release`` five
+destinations are granted 128 cells where 64 are expected, and in
+``throttle`` a destination with 64 cells outstanding at a bound of 100 is
+granted 36.
+
 Gate-level and sign-off checks
 ------------------------------
 
--- a/tb/csch_reference.sv
+++ b/tb/csch_reference.sv
@@ -8,9 +8,16 @@
     int dest;
     bit enqueue;
     int cells;
+    int total;
     logic [15:0] released;
   } report_record_t;
 
+  // Enqueued count of a destination after one of its enqueue reports
+  typedef struct {
+    int total;
+    bit settled;
+  } enqueue_mark_t;
+
   typedef struct {
     int slice;
     int index;
@@ -53,13 +60,19 @@
     // every grant, and 4097 every grant and report
     int trace_dest = -1;
 
+    // Cells of every bound held in reserve by the throttle
+    int reserve_cells = 8;
+
+    // +model_fault=NAME moves the model off the specification in one place, to
+    // show that the check behind it can fail
+    string fault = "";
+
     int dests_per_slice = SAFE_INDEX_LIMIT;
     bit probing = 0;
     probe_record_t probe_log[$];
 
     // Destination state since the last core reset
     int enqueued[DEST_SPAN];
-    int enqueued_settled[DEST_SPAN];
     int granted[DEST_SPAN];
     int released[DEST_SPAN];
     int released_settled[DEST_SPAN];
@@ -69,6 +82,10 @@
     bit touched[DEST_SPAN];
     int touched_list[$];
 
+    // The enqueue reports not yet granted in full, in the order of the port,
+    // each marked once the 16-cycle rule says it was applied
+    enqueue_mark_t enqueue_marks[DEST_SPAN][$];
+
     report_record_t young[$];
     report_record_t late[$];
     longint bank_accepts[SLICES * 4][$];
@@ -104,6 +121,7 @@
     longint exact_by_slice[SLICES];
     longint plane_checks;
     longint grants_total;
+    int rule_checks[DEST_SPAN];
 
     // Round-robin order, checked while a slice has a fixed set of destinations
     // and no report competes for its slots
@@ -135,7 +153,6 @@
     function new();
       foreach (touched[d]) begin
         enqueued[d] = 0;
-        enqueued_settled[d] = 0;
         granted[d] = 0;
         released[d] = 0;
         released_settled[d] = 0;
@@ -154,6 +171,10 @@
       exact_checks = 0;
       plane_checks = 0;
       grants_total = 0;
+      foreach (rule_checks[d]) rule_checks[d] = 0;
+      void'($value$plusargs("model_fault=%s", fault));
+      if (fault == "reserve") reserve_cells = 9;
+      if (fault != "") bench_note($sformatf("model fault %s", fault));
       foreach (exact_by_slice[k]) exact_by_slice[k] = 0;
       core_reset();
     endfunction
@@ -164,7 +185,6 @@
         int dest;
         dest = touched_list[i];
         enqueued[dest] = 0;
-        enqueued_settled[dest] = 0;
         granted[dest] = 0;
         released[dest] = 0;
         released_settled[dest] = 0;
@@ -172,6 +192,7 @@
         judged_floor[dest] = 0;
         eligible_since[dest] = -1;
         touched[dest] = 0;
+        enqueue_marks[dest].delete();
       end
       touched_list.delete();
       young.delete();
@@ -251,8 +272,9 @@
       if (dest == trace_dest || trace_dest == 4097) begin
         $display("TRACE cycle %0d enqueue 0x%03h %0d cells", cycle, dest, word[27:12]);
       end
-      record = '{cycle, dest, 1'b1, int'(word[27:12]), 16'h0};
+      record = '{cycle, dest, 1'b1, int'(word[27:12]), enqueued[dest], 16'h0};
       young.push_back(record);
+      enqueue_marks[dest].push_back('{enqueued[dest], 1'b0});
       bank_accepts[slice * 4 + index % 4].push_back(cycle);
     endfunction
 
@@ -287,7 +309,7 @@
         $display("TRACE cycle %0d occupancy 0x%03h arrived %0d released %0d", cycle, dest,
                  word[27:12], value);
       end
-      record = '{cycle, dest, 1'b0, 0, value};
+      record = '{cycle, dest, 1'b0, 0, 0, value};
       young.push_back(record);
       bank_accepts[slice * 4 + index % 4].push_back(cycle);
     endfunction
@@ -354,7 +376,13 @@
 
     function void fold(report_record_t record);
       if (record.enqueue) begin
-        enqueued_settled[record.dest] += record.cells;
+        for (int i = 0; i < enqueue_marks[record.dest].size(); i++) begin
+          if (!enqueue_marks[record.dest][i].settled && fault != "settle" &&
+              enqueue_marks[record.dest][i].total == record.total) begin
+            enqueue_marks[record.dest][i].settled = 1;
+            i = enqueue_marks[record.dest].size();
+          end
+        end
       end else if (newer16(record.released, 16'(released_settled[record.dest]))) begin
         released_settled[record.dest] +=
             int'(16'(record.released - 16'(released_settled[record.dest])));
@@ -541,9 +569,6 @@
       int slice;
       int index;
       int window;
-      int backlog;
-      int budget;
-      int limit;
       logic [15:0] sequence_expected;
       dest = word[11:0];
       slice = word[11:10];
@@ -577,49 +602,104 @@
       if (order_tracking[slice]) check_order(slice, dest);
       if (turn_tracking[slice]) check_turns(slice, dest);
 
-      // Upper limit from every report accepted before this cycle
-      backlog = enqueued[dest] - granted[dest];
-      budget = bound_high[slice] - (granted[dest] - released[dest]);
-      limit = backlog;
-      if (budget < limit) limit = budget;
-      if (MAX_WINDOW < limit) limit = MAX_WINDOW;
-      if (window > limit) begin
+      check_window(dest, window, lane_backlog[lane] ? 0 : ready_run);
+
+      if (dest == trace_dest || trace_dest >= 4096) begin
+        $display("TRACE cycle %0d grant 0x%03h window %0d seq %0d plane %0d", cycle, dest, window,
+                 word[38:23], word[15:12]);
+      end
+      granted[dest] += window;
+      while (enqueue_marks[dest].size() > 0 && enqueue_marks[dest][0].total <= granted[dest]) begin
+        void'(enqueue_marks[dest].pop_front());
+      end
+      slice_cells[slice] += window;
+      picks[slice]++;
+      lane_grants[lane]++;
+      last_grant[dest] = cycle;
+      eligible_since[dest] = -1;
+    endfunction
+
+    // Budget as the throttle compares it, signed 16 bits and 0 when negative
+    function int budget_of(int bound, int outstanding);
+      int budget;
+      budget = int'(shortint'(16'(bound - outstanding)));
+      return budget < 0 ? 0 : budget;
+    endfunction
+
+    function int pending_of(int total, int granted_count);
+      int pending;
+      pending = total - granted_count;
+      return pending > MAX_WINDOW ? MAX_WINDOW : pending;
+    endfunction
+
+    // A pick grants min(backlog, 64, budget - 8) with the counts that its
+    // compute sees. A destination is chosen only while its pending window fits
+    // under the budget, so the window is a whole pending window unless it was
+    // cut at budget - 8. A cut needs nothing outstanding, an enqueue report
+    // that raised the pending window between the choice and the compute, or a
+    // lowered bound. The pending windows are those after each enqueue report
+    // not yet granted in full.
+    function void check_window(int dest, int window, int ready_run);
+      int slice;
+      int floor_total;
+      int floor;
+      int offset;
+      int budget_high;
+      int budget_low;
+      int released_low;
+      bit whole;
+      bit larger;
+      bit smaller;
+      bit cut;
+      string seen;
+      slice = dest >> 10;
+      offset = fault == "window" ? 1 : 0;
+      released_low = ready_run >= REPORT_RULE_CYCLES ? released_settled[dest] : 0;
+      budget_high = budget_of(bound_high[slice], granted[dest] - released[dest]);
+      budget_low = ready_run >= REPORT_RULE_CYCLES ?
+          budget_of(bound_low[slice], granted[dest] - released_settled[dest]) : 0;
+      floor_total = granted[dest];
+      whole = 0;
+      larger = 0;
+      smaller = 0;
+      seen = "";
+      foreach (enqueue_marks[dest][i]) begin
+        int pending;
+        pending = pending_of(enqueue_marks[dest][i].total, granted[dest]);
+        if (pending + offset == window) whole = 1;
+        if (pending > window) larger = 1;
+        if (pending <= window) smaller = 1;
+        if (enqueue_marks[dest][i].settled) floor_total = enqueue_marks[dest][i].total;
+        seen = {seen, $sformatf(" %0d", pending)};
+      end
+      whole = whole && window + reserve_cells <= budget_high;
+      cut = larger && window + reserve_cells <= budget_high && window + reserve_cells >= budget_low &&
+            (smaller || bound_low[slice] != bound_high[slice] ||
+             (granted[dest] >= released_low && granted[dest] <= released[dest]));
+      if (!(whole || cut)) begin
         bench_error($sformatf(
-            "destination 0x%03h granted %0d cells: backlog %0d, granted %0d, released %0d, bound %0d",
-            dest, window, backlog, granted[dest], released[dest], bound_high[slice]));
+            "destination 0x%03h granted %0d cells: pending after each report%0s, budget %0d to %0d (granted %0d, released %0d, bound %0d)",
+            dest, window, seen, budget_low, budget_high, granted[dest], released[dest],
+            bound_high[slice]));
       end
 
-      // Lower limit from the reports that the 16-cycle rule says were applied
       judged_floor[dest] = 0;
-      if (ready_run >= REPORT_RULE_CYCLES && !lane_backlog[lane]) begin
-        int floor;
-        floor = enqueued_settled[dest] - granted[dest];
-        budget = bound_low[slice] - (granted[dest] - released_settled[dest]);
-        if (budget < floor) floor = budget;
-        if (MAX_WINDOW < floor) floor = MAX_WINDOW;
+      if (ready_run >= REPORT_RULE_CYCLES) begin
+        floor = pending_of(floor_total, granted[dest]);
+        if (budget_low - reserve_cells < floor) floor = budget_low - reserve_cells;
+        if (fault == "rule" && floor > 0 && floor < MAX_WINDOW) floor++;
         if (floor >= 1) begin
           judged_floor[dest] = floor;
           exact_checks++;
           exact_by_slice[slice]++;
+          rule_checks[dest]++;
           if (window < floor) begin
             bench_error($sformatf(
-                "destination 0x%03h granted %0d cells, reports 16 cycles old allow %0d (settled backlog %0d, released %0d, bound %0d)",
-                dest, window, floor, enqueued_settled[dest] - granted[dest],
-                released_settled[dest], bound_low[slice]));
+                "destination 0x%03h granted %0d cells, reports 16 cycles old allow %0d",
+                dest, window, floor));
           end
         end
       end
-
-      if (dest == trace_dest || trace_dest >= 4096) begin
-        $display("TRACE cycle %0d grant 0x%03h window %0d seq %0d plane %0d", cycle, dest, window,
-                 word[38:23], word[15:12]);
-      end
-      granted[dest] += window;
-      slice_cells[slice] += window;
-      picks[slice]++;
-      lane_grants[lane]++;
-      last_grant[dest] = cycle;
-      eligible_since[dest] = -1;
     endfunction
 
     // The winner must be the first destination after the previous winner, in
@@ -693,17 +773,31 @@
       turn_tracking[slice] = 1;
     endfunction
 
-    // Window that settled reports make certain, 0 when none
+    // Window that settled reports make certain, 0 when none. Reports not yet
+    // settled can only raise the pending window, so the budget must hold the
+    // largest one they allow.
     function int certain_window(int dest);
-      int floor;
-      int budget;
       int slice;
+      int lowest;
+      int highest;
+      int budget;
       slice = dest >> 10;
-      floor = enqueued_settled[dest] - granted[dest];
-      budget = bound_low[slice] - (granted[dest] - released_settled[dest]);
-      if (budget < floor) floor = budget;
-      if (!picks_must[slice]) floor = 0;
-      return floor < 0 ? 0 : floor;
+      lowest = 0;
+      highest = 0;
+      foreach (enqueue_marks[dest][i]) begin
+        int pending;
+        pending = pending_of(enqueue_marks[dest][i].total, granted[dest]);
+        if (enqueue_marks[dest][i].settled) lowest = pending;
+        if (pending > highest) highest = pending;
+      end
+      budget = budget_of(bound_low[slice], granted[dest] - released_settled[dest]);
+      if (!picks_must[slice] || lowest < 1) return 0;
+      if (budget >= highest + reserve_cells) return lowest;
+      if (granted[dest] == released_settled[dest] && granted[dest] == released[dest] &&
+          budget > reserve_cells) begin
+        return lowest < budget - reserve_cells ? lowest : budget - reserve_cells;
+      end
+      return 0;
     endfunction
 
     // A destination that stays eligible must be picked within a round of its
--- a/tb/csch_tests.svh
+++ b/tb/csch_tests.svh
@@ -525,15 +525,45 @@
     check_registers();
   endtask
 
+  // Throttle
+  // Granted count at which a destination stops when no report arrives
+  function automatic int throttle_settle(int granted, int enqueued, int released, int bound);
+    while (enqueued > granted) begin
+      int pending;
+      int budget;
+      pending = enqueued - granted > MAX_WINDOW ? MAX_WINDOW : enqueued - granted;
+      budget = model.budget_of(bound, granted - released);
+      if (budget >= pending + model.reserve_cells) begin
+        granted += pending;
+      end else if (granted == released && budget > model.reserve_cells) begin
+        granted += pending < budget - model.reserve_cells ? pending : budget - model.reserve_cells;
+      end else begin
+        break;
+      end
+    end
+    return granted;
+  endfunction
+
+  task automatic wait_enqueued(int dest, int total);
+    int waited;
+    waited = 0;
+    while (model.enqueued[dest] < total && waited < 1000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (model.enqueued[dest] < total) begin
+      bench_error($sformatf("enqueue reports for destination 0x%03h not taken", dest));
+    end
+  endtask
+
   // release: a destination filled to its bound gets going again on reports
   // that show only a release
-  task automatic release_round(int variant, int dest, int round);
-    int filled;
+  task automatic release_round(int variant, int dest, int round, inout int filled);
     int waited;
     logic [47:0] arrival_report;
     logic [47:0] release_report;
     int arrival_stream;
-    filled = 128 * (round + 1);
+    filled = throttle_settle(filled, model.enqueued[dest], fabric.released[dest], 128);
 
     waited = 0;
     while (model.granted[dest] < filled && waited < 600) begin
@@ -593,28 +623,36 @@
   endtask
 
   task automatic release_destination(int variant, int dest);
+    int filled;
     fabric.manual[dest] = 1;
     fabric.hold_release[dest] = 1;
     queue_enqueue(dest, 1000);
-    for (int round = 0; round < 3; round++) release_round(variant, dest, round);
+    wait_enqueued(dest, 1000);
+    filled = 0;
+    for (int round = 0; round < 3; round++) release_round(variant, dest, round, filled);
   endtask
 
-  // A destination held at its bound is granted exactly what each small
-  // release frees, so every low bit of the released count matters.
+  // A destination held at its bound is granted its next window as soon as the
+  // small releases make room for it, so every low bit of the released count
+  // matters.
   task automatic partial_releases(int dest, int bound);
     int released;
+    int expected;
     int waited;
     fabric.manual[dest] = 1;
     fabric.hold_release[dest] = 1;
     queue_enqueue(dest, bound + 200);
+    wait_enqueued(dest, bound + 200);
+    expected = throttle_settle(0, model.enqueued[dest], 0, bound);
     waited = 0;
-    while ((model.granted[dest] < bound || fabric.arrived[dest] < bound) && waited < 1500) begin
+    while ((model.granted[dest] < expected || fabric.arrived[dest] < expected) && waited < 1500) begin
       @(posedge core_clk);
       waited++;
     end
-    if (model.granted[dest] != bound) begin
-      bench_error($sformatf("destination 0x%03h granted %0d before any release, bound %0d", dest,
-                            model.granted[dest], bound));
+    wait_cycles(20);
+    if (model.granted[dest] != expected) begin
+      bench_error($sformatf("destination 0x%03h granted %0d before any release, %0d expected at bound %0d",
+                            dest, model.granted[dest], expected, bound));
       return;
     end
 
@@ -622,15 +660,16 @@
     for (int step = 0; step < 12; step++) begin
       released += random_range(1, 7);
       queue_occupancy(step % 2, occupancy_word(dest, fabric.arrived[dest], released));
+      expected = throttle_settle(model.granted[dest], model.enqueued[dest], released, bound);
       waited = 0;
-      while (model.granted[dest] < bound + released && waited < 600) begin
+      while (model.granted[dest] < expected && waited < 600) begin
         @(posedge core_clk);
         waited++;
       end
       wait_cycles(20);
-      if (model.granted[dest] != bound + released) begin
-        bench_error($sformatf("destination 0x%03h granted %0d after %0d cells released, bound %0d",
-                              dest, model.granted[dest], released, bound));
+      if (model.granted[dest] != expected) begin
+        bench_error($sformatf("destination 0x%03h granted %0d after %0d cells released, expected %0d at bound %0d",
+                              dest, model.granted[dest], released, expected, bound));
         return;
       end
     end
@@ -1578,6 +1617,247 @@
     check_registers();
   endtask
 
+  // throttle: destinations of slice 1 brought to a budget of exactly their
+  // pending window plus 8, one cell less and one more, once by an enqueue
+  // report and once by a release, while six other destinations keep the
+  // slice picking. Then small reports to one more destination of the slice
+  // under the 16-cycle rule. Meanwhile enqueue reports race a pick on slice
+  // 2, and slice 3 takes a backlog above a small bound.
+  int throttle_busy[$];
+
+  // Let the busy destinations' cells go and top up their backlog. The 30
+  // cycles after keep these reports from contending with the next one.
+  task automatic throttle_refill();
+    foreach (throttle_busy[i]) begin
+      int dest;
+      dest = throttle_busy[i];
+      fabric.release_now(dest);
+      fabric.hold_release[dest] = 1;
+      queue_occupancy(i % 2, fabric.snapshot(dest));
+      if (model.backlog_of(dest) < 2000) queue_enqueue(dest, 4000);
+    end
+    wait_cycles(30);
+  endtask
+
+  task automatic send_enqueue(int dest, int cells);
+    int total;
+    total = model.enqueued[dest] + cells;
+    queue_enqueue(dest, cells);
+    wait_enqueued(dest, total);
+  endtask
+
+  task automatic send_release(int dest, int released);
+    int waited;
+    queue_occupancy(0, occupancy_word(dest, fabric.arrived[dest], released));
+    waited = 0;
+    while (model.released[dest] < released && waited < 1000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+  endtask
+
+  task automatic expect_granted(int dest, int expected, string what);
+    int waited;
+    waited = 0;
+    while (model.granted[dest] < expected && waited < 600) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    wait_cycles(30);
+    if (model.granted[dest] != expected) begin
+      bench_error($sformatf("destination 0x%03h %s: granted %0d, expected %0d (released %0d, backlog %0d)",
+                            dest, what, model.granted[dest], expected, model.released[dest],
+                            model.backlog_of(dest)));
+    end
+  endtask
+
+  // Every target at the given margin, the budget less its pending window and
+  // the 8 cells, reached by an enqueue report of that window or by a release
+  task automatic margin_round(int targets[$], int heads[$], int bound, bit by_release,
+                                string what);
+    int start_granted[$];
+    throttle_refill();
+
+    // A whole window waiting, and no room for it
+    if (by_release) begin
+      foreach (targets[i]) begin
+        start_granted.push_back(model.granted[targets[i]]);
+        send_enqueue(targets[i], MAX_WINDOW);
+        wait_cycles(20);
+      end
+      wait_cycles(40);
+      foreach (targets[i]) begin
+        expect_granted(targets[i], throttle_settle(start_granted[i], model.enqueued[targets[i]],
+                                                   model.released[targets[i]], bound),
+                       "with a window waiting and no room");
+      end
+      start_granted.delete();
+    end
+
+    foreach (targets[i]) begin
+      int dest;
+      int outstanding;
+      dest = targets[i];
+      start_granted.push_back(model.granted[dest]);
+      outstanding = model.granted[dest] - model.released[dest];
+      if (by_release) send_release(dest, model.granted[dest] - (bound - MAX_WINDOW - 8 - heads[i]));
+      else send_enqueue(dest, bound - outstanding - 8 - heads[i]);
+      wait_cycles(20);
+    end
+    wait_cycles(40);
+    foreach (targets[i]) begin
+      int dest;
+      dest = targets[i];
+      expect_granted(dest, throttle_settle(start_granted[i], model.enqueued[dest], model.released[dest],
+                                           bound),
+                     $sformatf("at a margin of %0d %s", heads[i], what));
+      if ((model.granted[dest] > start_granted[i]) != (heads[i] >= 0)) begin
+        bench_error($sformatf("destination 0x%03h at a margin of %0d %s was %0s", dest, heads[i],
+                              what, heads[i] >= 0 ? "not granted" : "granted"));
+      end
+    end
+
+    // One more cell released brings -1 to 0
+    foreach (targets[i]) begin
+      if (heads[i] < 0) begin
+        start_granted[i] = model.granted[targets[i]];
+        send_release(targets[i], model.released[targets[i]] - heads[i]);
+        expect_granted(targets[i], throttle_settle(start_granted[i], model.enqueued[targets[i]],
+                                                   model.released[targets[i]], bound),
+                       $sformatf("after a release to a margin of 0 %s", what));
+        if (model.granted[targets[i]] == start_granted[i]) begin
+          bench_error($sformatf("destination 0x%03h not granted at a margin of 0 after a release",
+                                targets[i]));
+        end
+      end
+    end
+  endtask
+
+  task automatic throttle_rule(int dest, int reports);
+    throttle_refill();
+    for (int i = 0; i < reports; i++) begin
+      send_enqueue(dest, random_range(1, 40));
+      wait_cycles(random_range(17, 26));
+    end
+    expect_granted(dest, model.enqueued[dest], "after small reports");
+    bench_note($sformatf("destination 0x%03h: %0d grants checked against the 16-cycle rule",
+                         dest, model.rule_checks[dest]));
+    if (model.rule_checks[dest] == 0) begin
+      bench_error($sformatf("no grant of destination 0x%03h was checked against the 16-cycle rule",
+                            dest));
+    end
+  endtask
+
+  // A destination with 30 cells outstanding at a bound of 100 gets 20 cells,
+  // which fit, and 0 to 19 cycles later 44 more, which make a pending window
+  // of 64 that doesn't. A pick that misses the second report grants 20, one
+  // whose compute sees it grants 62 (the budget less 8), and none is chosen
+  // once the report is applied first.
+  task automatic throttle_race(int dest, int trials);
+    int outcomes[3];
+    foreach (outcomes[i]) outcomes[i] = 0;
+    fabric.manual[dest] = 1;
+    fabric.hold_release[dest] = 1;
+    for (int trial = 0; trial < trials; trial++) begin
+      int start_granted;
+      if (model.released[dest] != model.granted[dest]) send_release(dest, model.granted[dest]);
+      start_granted = model.granted[dest];
+      send_enqueue(dest, 30);
+      expect_granted(dest, start_granted + 30, "with room for 30 cells");
+
+      start_granted = model.granted[dest];
+      send_enqueue(dest, 20);
+      wait_cycles(random_below(20));
+      send_enqueue(dest, 44);
+      wait_cycles(60);
+      case (model.granted[dest] - start_granted)
+        20: outcomes[0]++;
+        62: outcomes[1]++;
+        0: outcomes[2]++;
+        default: begin
+          bench_error($sformatf("destination 0x%03h granted %0d cells in a race, 20, 62 or none expected",
+                                dest, model.granted[dest] - start_granted));
+        end
+      endcase
+
+      send_release(dest, model.granted[dest]);
+      expect_granted(dest, model.enqueued[dest], "after the race was released");
+    end
+    bench_note($sformatf("races on destination 0x%03h: %0d picks missed the report, %0d computes saw it, %0d choices came after it",
+                         dest, outcomes[0], outcomes[1], outcomes[2]));
+  endtask
+
+  // No destination is eligible at a bound of 8. At 40 a destination with
+  // nothing outstanding takes 32 of its 33 cells, then waits for its first
+  // released cell before it takes the last.
+  task automatic throttle_small_bound(int dest);
+    fabric.manual[dest] = 1;
+    fabric.hold_release[dest] = 1;
+    set_bound(dest >> 10, 8);
+    send_enqueue(dest, 33);
+    wait_cycles(100);
+    expect_granted(dest, 0, "at a bound of 8");
+    set_bound(dest >> 10, 40);
+    expect_granted(dest, 32, "at a bound of 40 with nothing outstanding");
+    wait_cycles(100);
+    expect_granted(dest, 32, "with a budget of 8");
+    send_release(dest, 1);
+    expect_granted(dest, 33, "after its first released cell");
+  endtask
+
+  task automatic run_throttle();
+    int targets[$];
+    int heads[$];
+    int others[$];
+    int rule_dest;
+    int race_dest;
+    int small_dest;
+    int bound;
+    watchdog_cycles = cycle_now + 20000;
+    power_on(0);
+    setup(1024);
+    bound = 3000;
+    fork
+      set_bound(1, bound);
+      set_bound(2, 100);
+    join
+    heads = '{0, -1, 1};
+    pick_dests(targets, 1, 4);
+    pick_dests(throttle_busy, 1, 6);
+    rule_dest = targets.pop_back();
+    pick_dests(others, 2, 9);
+    race_dest = others.pop_back();
+    small_dest = make_dest(3, 5);
+    foreach (targets[i]) begin
+      fabric.manual[targets[i]] = 1;
+      fabric.hold_release[targets[i]] = 1;
+    end
+    foreach (throttle_busy[i]) begin
+      fabric.manual[throttle_busy[i]] = 1;
+      fabric.hold_release[throttle_busy[i]] = 1;
+    end
+    fabric.manual[rule_dest] = 1;
+    fabric.hold_release[rule_dest] = 1;
+
+    // 40 cells short of the bound, nothing pending
+    foreach (targets[i]) send_enqueue(targets[i], bound - 40);
+    foreach (targets[i]) expect_granted(targets[i], bound - 40, "filled");
+
+    traffic(others, 200, 64, 256, 60);
+    fork
+      begin
+        margin_round(targets, heads, bound, 0, "by an enqueue report");
+        margin_round(targets, heads, bound, 1, "by a release");
+        throttle_rule(rule_dest, 16);
+      end
+      throttle_race(race_dest, 16);
+      throttle_small_bound(small_dest);
+    join
+
+    drain(4000);
+    check_registers();
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "workload": run_workload();
@@ -1593,6 +1873,7 @@
       "reset_ring": run_reset_during_ring();
       "ring": run_ring();
       "corners": run_corners();
+      "throttle": run_throttle();
       default: bench_error($sformatf("no run named %s", name));
     endcase
   endtask
