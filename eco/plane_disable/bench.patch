--- a/design.json
+++ b/design.json
@@ -73,7 +73,7 @@
       "+test=resets +seed=1",
       "+test=reset_ring +seed=1",
       "+test=ring +seed=1",
-      "+test=corners +seed=1"
+      "+test=corners,throttle,planes +seed=1"
     ]
   },
   "spec": "doc/interface.rst",
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -129,8 +129,10 @@
                                        reports accepted 16 or more cycles before it, when
                                        nothing contends (see below)
 plane choice                           the model's choice for the cycle three before the
-                                       grant, while both lanes have been ready since the
-                                       last core reset; otherwise only that it is known
+                                       grant among the planes that ``PLANE_DISABLE``
+                                       leaves enabled, while both lanes have been ready
+                                       since the last core reset; otherwise only that it
+                                       is known and keeps off the disabled planes
 round-robin order                      while a slice has a fixed set of destinations and
                                        no report competes for its slots, each winner is
                                        the first destination after the previous winner,
@@ -490,6 +492,17 @@
        16-cycle rule on the uncontended reports, 20, 62 or no cells in a
        race.
      -
+   * - ``planes``
+     - ``PLANE_DISABLE`` after power-on, six writes of 4 to 12 disabled
+       planes under traffic on all slices, one plane left enabled, that
+       plane then disabled alone with a drain of 0x40, a shared plane under
+       light traffic, a write of 0xFFFF, a write behind a stalled lane, and
+       a core reset with planes disabled (see ECO revision).
+     - Read-back after each write and 0 after the reset, no grant on a
+       disabled plane, both lanes on the one plane in one cycle, its
+       ``LOAD`` falling to 0, the shared plane's ``LOAD`` exact, 0xFFFF
+       leaving the register as it was.
+     -
 
 R3 is also covered by the assertion ``read_write_apart`` in both SRAM
 wrappers, which every run exercises.
@@ -1217,6 +1230,128 @@
 ``throttle`` a destination with 64 cells outstanding at a bound of 100 is
 granted 36.
 
+Plane disable
+~~~~~~~~~~~~~
+
+The plane model takes the enabled set from ``PLANE_DISABLE``. A write of
+0xFFFF leaves the register as it was, so the set is never empty. Lane 1
+takes lane 0's plane when that is the only one enabled, and the plane's load
+then takes lane 0's window alone. The pointer and the loads move as before
+whatever the register holds.
+
+A write's effect is judged at the ports. A grant that is valid before the
+write frame is driven onto ``ring_in`` must fit the old value, and one that
+is valid 32 or more cycles after the write-done frame has left ``ring_out``
+must fit the new one. In between a cycle's choices may fit either, but once
+one cycle has fit only the new value, every later one must fit it. This
+exact check needs both lanes ready, as before. Apart from it, every grant
+must keep off the planes that all values which may govern it disable, and
+the new value alone governs only a lane that has been ready in every cycle
+since the write-done frame left. The register reads back the model's value,
+and a core reset clears it.
+
+The model now also stops checking plane choices exactly after ten cycles
+that differ from it, because one wrong choice puts every later load out of
+step. The run's own checks go on.
+
+``LOAD[p]`` is read somewhere inside its ring access, so a read of a
+disabled plane, whose load only falls, must lie between the model's loads at
+the start and at the end of the access, less three cycles of drain for the
+model's lag.
+
+The ``planes`` run reads ``PLANE_DISABLE`` after power-on, writes ``BOUND``,
+gives one plane a drain of 0x40, and starts traffic on 24 destinations of
+each slice with both lanes always ready. Six writes of random masks with 4
+to 12 planes disabled follow, 200 cycles apart. After each the register
+must read back, no grant may use a disabled plane, and at least one of the
+six must show a grant that only the new value explains before its write
+done. Then the slow plane is left as the only one enabled for 300 cycles.
+Every grant must take it, and both lanes must take it in one cycle at least
+once. That plane is then disabled alone, and its ``LOAD`` is read until it
+reaches 0 and again 100 cycles later. It must never rise. With the traffic
+stopped and the loads drained, another plane is given a drain of 0 and left
+enabled alone, while pairs of small reports to slices 0 and 2 make both
+lanes take it in one cycle, and its ``LOAD`` must then equal the model's
+exactly. A write of 0xFFFF must leave the register as it was. Next lane 0 is
+held low for 200 cycles and a write follows at once, so that grants chosen
+before it wait in the lane, and the grants held to the new value must keep
+off its planes. Last, with 0x00FF written, a core reset must clear the
+register. The bench then writes ``PLANE_DISABLE`` before ``BOUND``, as the
+interface asks, and no grant after the reset may reach a disabled plane.
+
+Sign-off's bench takes at most 12 runs, so ``design.json`` lists the two ECO
+runs as one, ``+test=throttle,planes``. The bench runs the names of a list
+one after the other, with both resets asserted together between them, and
+each can still be run alone.
+
+The checks failed on these faults, seed 1:
+
+===========  ==================================  ===============================================
+fault        change to the model                 first error
+===========  ==================================  ===============================================
+plane        enabled set rotated by one plane    lanes took planes 7/15 while ``PLANE_DISABLE``
+                                                 went from 0x0000 to 0x6c34, and 20 grants on a
+                                                 disabled plane
+early        new value from the request on       lane 1 grant of destination 0xbe6 took plane
+                                                 10, disabled by ``PLANE_DISABLE`` 0x6c34
+register     read-back expected with bit 0       node 5 register 0x10 reads 0x0000, expected
+             flipped                             0x0001
+reset        value kept across a core reset      node 5 register 0x10 reads 0x0000, expected
+                                                 0x00ff
+all          a write of 0xFFFF taken, every      lane 0 grant of destination 0x0ac took plane
+             plane enabled                       14, model chose 8
+share        lane 1 avoids lane 0's plane when   lanes took planes 8/8 while ``PLANE_DISABLE``
+             it is the only one enabled          went from 0x9d48 to 0xfeff
+drain        disabled planes do not drain        lanes took planes 5/2 while ``PLANE_DISABLE``
+                                                 went from 0x6c34 to 0xfe53
+load         expected ``LOAD`` one cell higher   ``LOAD[8]`` reads 0, model -16 to 0
+shared_load  shared plane loaded with both       ``LOAD[7]`` reads 4976, model 5760 to 5760
+             windows
+===========  ==================================  ===============================================
+
+On the base RTL, where the register is read-only, the run fails from the
+first write on, with grants on disabled planes (lane 1 grant of destination
+0xe56 took plane 11, disabled by ``PLANE_DISABLE`` 0x6c34).
+
+ECO results
+~~~~~~~~~~~
+
+The table gives ``make sim-eco PLUSARGS='+test=NAME +seed=N'`` for seeds 1
+to 5 with the full series, whose RTL patches have SHA-256 beginning with
+578feff03a72 (throttle) and 7a769b5d1158 (plane disable). All 65 runs pass,
+and so does the combined ``throttle,planes`` on every seed. ``make
+bench-eco``, sign-off's bench check in Verilator, passes its 12 runs in
+15.6 s of simulation.
+
+================  ==========================================================
+run               note
+================  ==========================================================
+``workload``      ``FIGURE grant_rate_gps 1.7007`` on every seed
+``release``       fills of 64, 128 and 192 cells at a bound of 128
+``throttle``      16 grants of the small-report destination checked against
+                  the 16-cycle rule on every seed. Of the 80 races, 60
+                  picks missed the second report, 19 computes saw it and 1
+                  choice came after it
+``planes``        the first grant that only the new value explains came 42.0
+                  to 47.9 cycles after the write frame entered ``ring_in``
+                  and 62.7 to 68.5 cycles before the write-done frame left
+                  ``ring_out``, in all 30 writes. Both lanes took the one
+                  enabled plane in one cycle 310 to 385 times at full load
+                  and 7 to 13 times under light traffic
+other runs        pass
+================  ==========================================================
+
+Limits of the ECO checks
+~~~~~~~~~~~~~~~~~~~~~~~~
+
+* The margin steps work at a bound of 3,000. Budgets near the top of the
+  16-bit range are reached only through the ordinary runs.
+* Whether a race's compute saw its second report is told from the window
+  alone, and how soon a report reaches a pick in flight is not measured.
+* A write's effect time is checked exactly only while both lanes stay
+  ready, where the choice cycle of each grant is known.
+* ``LOAD`` of a draining plane is held to a range as wide as the ring access.
+
 Gate-level and sign-off checks
 ------------------------------
 
--- a/tb/csch_reference.sv
+++ b/tb/csch_reference.sv
@@ -24,6 +24,10 @@
     bit enqueue;
   } probe_record_t;
 
+  localparam int DISABLE_STEADY = 0;
+  localparam int DISABLE_QUEUED = 1;
+  localparam int DISABLE_EITHER = 2;
+
   class csch_reference;
 
     // A contended report is taken as applied this long after it was accepted.
@@ -135,6 +139,26 @@
     longint plane_cycle;
     bit plane_tracking;
     bit plane_started;
+    longint plane_grants[PLANES];
+    longint shared_choices;
+    int plane_misses;
+
+    // PLANE_DISABLE. A write's new value may govern the grants that become
+    // valid from the time its frame enters ring_in until 32 cycles after its
+    // write-done frame has left ring_out. Before that the old value governs,
+    // and after it the new one, for a lane that stayed ready.
+    int disable_value;
+    int disable_previous;
+    int disable_target;
+    longint disable_answer_cycle;
+    longint disable_checks;
+    int disable_phase;
+    bit disable_switched;
+    realtime disable_requested;
+    realtime disable_entered;
+    realtime disable_answered;
+    longint disable_first_new;
+    realtime disable_first_time;
 
     function new();
       foreach (touched[d]) begin
@@ -149,7 +173,15 @@
       foreach (drain[p]) begin
         drain[p] = DRAIN_RESET;
         drain_pending[p] = 0;
+        plane_grants[p] = 0;
       end
+      shared_choices = 0;
+      plane_misses = 0;
+      disable_checks = 0;
+      disable_value = 0;
+      disable_previous = 0;
+      disable_answer_cycle = -1;
+      disable_first_new = -1;
       foreach (bound_pending[k]) begin
         bound_pending[k] = 0;
         picks_pending[k] = 0;
@@ -213,6 +245,12 @@
       pointer = 0;
       plane_started = 0;
       plane_tracking = 1;
+      plane_misses = 0;
+      if (disable_phase != DISABLE_STEADY) plane_lost("PLANE_DISABLE written across a core reset");
+      disable_phase = DISABLE_STEADY;
+      disable_answer_cycle = -1;
+      if (fault != "reset") disable_value = 0;
+      disable_previous = disable_value;
     endfunction
 
     function void touch(int dest);
@@ -447,6 +485,7 @@
           plane_lost($sformatf("DRAIN[%0d] written while plane %0d was loaded", p, p));
         end
         next = load[p] - drain[p];
+        if (fault == "drain" && disable_value[p]) next = load[p];
         if (next < 0) next = 0;
         next += 16 * window_last[p];
         if (next > 65535) next = 65535;
@@ -467,23 +506,49 @@
       while (plane_cycle < cycle) plane_step(0, none);
     endfunction
 
-    function int plane_pick(int excluded);
+    function int enabled_planes(int disabled);
+      int enabled;
+      enabled = ~disabled & 16'hFFFF;
+      if (fault == "plane") enabled = ((enabled << 1) | (enabled >> 15)) & 16'hFFFF;
+      return enabled == 0 ? 16'hFFFF : enabled;
+    endfunction
+
+    // The least loaded plane of the enabled set after the pointer, leaving out
+    // lane 0's plane unless it is the only one enabled
+    function int plane_pick(int disabled, int excluded);
+      int enabled;
       int best;
+      enabled = enabled_planes(disabled);
       best = -1;
       for (int i = 0; i < PLANES; i++) begin
         int p;
         p = (pointer + i) % PLANES;
-        if (p != excluded && (best < 0 || load[p] < load[best])) best = p;
+        if (enabled[p] && p != excluded && (best < 0 || load[p] < load[best])) best = p;
       end
+      if (best < 0) best = fault == "share" ? plane_pick(0, excluded) : excluded;
       return best;
     endfunction
 
+    function bit plane_fits(int disabled, bit has0, int plane0, bit has1, int plane1,
+                            output int expected0, output int expected1);
+      expected0 = has0 ? plane_pick(disabled, -1) : -1;
+      expected1 = has1 ? plane_pick(disabled, has0 ? plane0 : -1) : -1;
+      return (!has0 || plane0 == expected0) && (!has1 || plane1 == expected1);
+    endfunction
+
     // Grants that first became valid in cycle t were chosen in cycle t - 3
     function void plane_choices(longint cycle, bit has0, logic [63:0] word0, bit has1,
                                 logic [63:0] word1);
       int windows[PLANES];
-      int expected;
+      int plane0;
+      int plane1;
+      int expected0;
+      int expected1;
       longint choice_cycle;
+      int misses;
+      plane0 = word0[15:12];
+      plane1 = word1[15:12];
+      if (has0 && has1 && plane0 == plane1) shared_choices++;
       if (!(has0 || has1) || !plane_tracking) return;
       choice_cycle = cycle - 3;
       if (plane_started && plane_cycle > choice_cycle) begin
@@ -491,31 +556,118 @@
         return;
       end
       plane_advance(choice_cycle);
-      foreach (windows[p]) windows[p] = 0;
-      if (has0) begin
-        expected = plane_pick(-1);
-        plane_checks++;
-        if (word0[15:12] != expected) begin
+      if (has0) plane_checks++;
+      if (has1) plane_checks++;
+      misses = plane_misses;
+
+      if (disable_phase == DISABLE_EITHER) begin
+        int old0;
+        int old1;
+        bit old_fits;
+        bit new_fits;
+        old_fits = plane_fits(disable_value, has0, plane0, has1, plane1, old0, old1);
+        new_fits = plane_fits(disable_target, has0, plane0, has1, plane1, expected0, expected1);
+        if (new_fits && !old_fits && !disable_switched) begin
+          disable_switched = 1;
+          disable_first_new = cycle;
+          disable_first_time = $realtime;
+        end
+        if (!new_fits && (disable_switched || !old_fits)) begin
+          plane_misses++;
+          bench_error($sformatf(
+              "lanes took planes %0d/%0d while PLANE_DISABLE went from 0x%04h (%0d/%0d) to 0x%04h (%0d/%0d)%0s (L=%s P=%0d)",
+              has0 ? plane0 : -1, has1 ? plane1 : -1, disable_value, old0, old1, disable_target,
+              expected0, expected1, disable_switched ? ", after choices that fit only the new value" : "",
+              load_text(), pointer));
+        end
+      end else if (!plane_fits(disable_value, has0, plane0, has1, plane1, expected0, expected1)) begin
+        plane_misses++;
+        if (has0 && plane0 != expected0) begin
           bench_error($sformatf(
-              "lane 0 grant of destination 0x%03h took plane %0d, model chose %0d (L=%s P=%0d)",
-              word0[11:0], word0[15:12], expected, load_text(), pointer));
+              "lane 0 grant of destination 0x%03h took plane %0d, model chose %0d (L=%s P=%0d, disabled 0x%04h)",
+              word0[11:0], plane0, expected0, load_text(), pointer, disable_value));
         end
-        windows[word0[15:12]] += word0[22:16];
-      end
-      if (has1) begin
-        expected = plane_pick(has0 ? int'(word0[15:12]) : -1);
-        plane_checks++;
-        if (word1[15:12] != expected) begin
+        if (has1 && plane1 != expected1) begin
           bench_error($sformatf(
-              "lane 1 grant of destination 0x%03h took plane %0d, model chose %0d (lane 0 %s, L=%s P=%0d)",
-              word1[11:0], word1[15:12], expected, has0 ? "chose too" : "idle", load_text(),
-              pointer));
+              "lane 1 grant of destination 0x%03h took plane %0d, model chose %0d (lane 0 %s, L=%s P=%0d, disabled 0x%04h)",
+              word1[11:0], plane1, expected1, has0 ? "chose too" : "idle", load_text(), pointer,
+              disable_value));
         end
-        windows[word1[15:12]] += word1[22:16];
+      end
+
+      // One wrong choice sends every later one astray, so stop after a few
+      if (plane_misses != misses && plane_misses >= 10) begin
+        plane_lost("ten plane choices differ from the model");
+      end
+
+      // Lanes that share the one enabled plane load it with lane 0's window alone
+      foreach (windows[p]) windows[p] = 0;
+      if (has0) windows[plane0] += word0[22:16];
+      if (has1 && !(has0 && plane0 == plane1 && fault != "shared_load")) begin
+        windows[plane1] += word1[22:16];
       end
       plane_step(1, windows);
     endfunction
 
+    // A PLANE_DISABLE write, from the test and then from the ring master's
+    // record of the frames, once a core cycle
+    function void disable_write_started(int value, realtime now);
+      disable_target = value & 16'hFFFF;
+      if (disable_target == 16'hFFFF && fault != "all") disable_target = disable_value;
+      disable_requested = now;
+      disable_switched = 0;
+      disable_first_new = -1;
+      disable_phase = DISABLE_QUEUED;
+      if (fault == "early") begin
+        disable_previous = disable_value;
+        disable_value = disable_target;
+        disable_phase = DISABLE_STEADY;
+      end
+    endfunction
+
+    function void disable_progress(realtime now, realtime sent, realtime answered);
+      if (disable_phase == DISABLE_QUEUED && sent >= disable_requested && now >= sent) begin
+        disable_phase = DISABLE_EITHER;
+        disable_entered = sent;
+        disable_answer_cycle = -1;
+      end
+      if (disable_phase == DISABLE_EITHER && disable_answer_cycle < 0 &&
+          answered > disable_entered && now > answered) begin
+        disable_answered = answered;
+        disable_answer_cycle = cycle_now;
+      end
+      if (disable_phase == DISABLE_EITHER && disable_answer_cycle >= 0 &&
+          cycle_now - disable_answer_cycle >= 32) begin
+        disable_phase = DISABLE_STEADY;
+        disable_previous = disable_value;
+        disable_value = disable_target;
+      end
+    endfunction
+
+    // Whatever the lanes did, a grant never takes a plane that every value
+    // which may govern it disables
+    function void check_disabled_plane(longint cycle, int lane, logic [63:0] word, int ready_run);
+      int disabled;
+      int enabled;
+      int plane;
+      plane = word[15:12];
+      if (disable_phase == DISABLE_QUEUED) begin
+        disabled = disable_value;
+      end else if (disable_phase == DISABLE_EITHER) begin
+        disabled = disable_value & disable_target;
+      end else if (disable_answer_cycle >= 0 && ready_run < cycle - disable_answer_cycle) begin
+        disabled = disable_value & disable_previous;
+      end else begin
+        disabled = disable_value;
+        disable_checks++;
+      end
+      enabled = enabled_planes(disabled);
+      if (!enabled[plane]) begin
+        bench_error($sformatf("lane %0d grant of destination 0x%03h took plane %0d, disabled by PLANE_DISABLE 0x%04h",
+                              lane, word[11:0], plane, disabled));
+      end
+    endfunction
+
     function string load_text();
       string text;
       text = "";
@@ -535,6 +687,8 @@
       index = word[9:0];
       window = word[22:16];
       grants_total++;
+      plane_grants[word[15:12]]++;
+      check_disabled_plane(cycle, lane, word, ready_run);
 
       if (word[63:39] != 0) begin
         bench_error($sformatf("grant on lane %0d has reserved bits 0x%07h", lane, word[63:39]));
@@ -835,6 +989,9 @@
           value = 16'(lane_grants[0]);
         end else if (addr == GRANT_LANE1_GRANTS) begin
           value = 16'(lane_grants[1]);
+        end else if (addr == GRANT_PLANE_DISABLE) begin
+          value = 16'(disable_value) ^ 16'(fault == "register");
+          known = disable_phase == DISABLE_STEADY;
         end else if (addr >= GRANT_LOAD && addr < GRANT_LOAD + PLANES) begin
           known = plane_tracking;
           value = 16'(load[addr - GRANT_LOAD]);
--- a/tb/csch_tb.sv
+++ b/tb/csch_tb.sv
@@ -457,6 +457,7 @@
 
       // Grants first, since none of them can have seen this edge's reports
       model.advance(cycle_now, ready_run);
+      model.disable_progress($realtime, ring.sent_time[NODE_GRANT], ring.answer_time[NODE_GRANT]);
       fresh[0] = phase != PHASE_CLOSED && watch_lane(0);
       fresh[1] = phase != PHASE_CLOSED && watch_lane(1);
       for (int l = 0; l < 2; l++) begin
@@ -563,7 +564,7 @@
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     foreach (manager_outstanding[d]) manager_outstanding[d] = 0;
     $display("NOTE run %s, seed %0d", test_name, seed);
-    run_test(test_name);
+    run_tests(test_name);
     finish_run();
   end
 
--- a/tb/csch_tests.svh
+++ b/tb/csch_tests.svh
@@ -1858,6 +1858,236 @@
     check_registers();
   endtask
 
+  // planes: PLANE_DISABLE from its reset value, written in mid-traffic, with
+  // one plane left for both lanes, a disabled plane draining, a write of
+  // 0xFFFF, a write behind a stalled lane, and a core reset that clears it
+  task automatic set_plane_disable(int value);
+    logic [3:0] kind;
+    model.disable_write_started(value, $realtime);
+    reg_write(NODE_GRANT, GRANT_PLANE_DISABLE, 16'(value), kind);
+    if (kind != KIND_WRITE_DONE) bench_error("PLANE_DISABLE write aborted with no core reset");
+    while (model.disable_phase != DISABLE_STEADY) @(posedge core_clk);
+  endtask
+
+  task automatic expect_plane_disable(int expected, string what);
+    logic [15:0] value;
+    reg_read(NODE_GRANT, GRANT_PLANE_DISABLE, value);
+    if (value !== 16'(expected)) begin
+      bench_error($sformatf("PLANE_DISABLE reads 0x%04h %s, expected 0x%04h", value, what,
+                            expected));
+    end
+    check_register(NODE_GRANT, GRANT_PLANE_DISABLE);
+  endtask
+
+  function automatic int planes_used(longint since[PLANES], int mask);
+    int used;
+    used = 0;
+    for (int p = 0; p < PLANES; p++) begin
+      if (mask[p] && model.plane_grants[p] != since[p]) used++;
+    end
+    return used;
+  endfunction
+
+  // Grants on the given planes over some cycles, counted from after the write
+  task automatic grants_on(int mask, int cycles, output int used, output longint grants);
+    longint since[PLANES];
+    longint total;
+    total = model.grants_total;
+    foreach (since[p]) since[p] = model.plane_grants[p];
+    wait_cycles(cycles);
+    used = planes_used(since, mask);
+    grants = model.grants_total - total;
+  endtask
+
+  // LOAD[p] is read somewhere inside the ring access, so it is held to the
+  // model's loads at both ends, less the drain of the cycles the model lags.
+  task automatic read_load(int plane, output int value);
+    logic [15:0] word;
+    int high;
+    int low;
+    model.plane_advance(cycle_now - 3);
+    high = model.load[plane];
+    reg_read(NODE_GRANT, GRANT_LOAD + 8'(plane), word);
+    model.plane_advance(cycle_now - 3);
+    low = model.load[plane] - 3 * model.drain[plane];
+    if (model.fault == "load") begin
+      high -= 16;
+      low -= 16;
+    end
+    value = word;
+    if (model.plane_tracking && (value > high || value < low)) begin
+      bench_error($sformatf("LOAD[%0d] reads %0d, model %0d to %0d", plane, value, high,
+                            model.load[plane]));
+    end
+  endtask
+
+  task automatic run_planes();
+    int dests[$];
+    int writes_switched;
+    int used;
+    longint grants;
+    int slow;
+    int lone;
+    int shared_plane;
+    int value;
+    longint checks_before;
+    int previous;
+    longint shared_before;
+    watchdog_cycles = cycle_now + 30000;
+    power_on(0);
+    expect_plane_disable(0, "after power-on");
+    setup(1024);
+    slow = random_below(PLANES);
+    set_drain(slow, 8'h40);
+    for (int k = 0; k < SLICES; k++) pick_dests(dests, k, 24);
+    traffic(dests, 200, 64, 256, 80);
+    wait_first_grant(1000);
+    wait_cycles(300);
+
+    // Writes in mid-traffic
+    writes_switched = 0;
+    for (int i = 0; i < 6; i++) begin
+      int mask;
+      mask = 0;
+      while ($countones(mask) < 4 || $countones(mask) > 12) mask = random_below(65536);
+      set_plane_disable(mask);
+      if (model.disable_first_new >= 0) begin
+        writes_switched++;
+        bench_note($sformatf("PLANE_DISABLE 0x%04h: first grant that only the new value explains %0.1f cycles after the write frame entered, %0.1f before write done left",
+                             mask, (model.disable_first_time - model.disable_entered) / core_period_ns,
+                             (model.disable_answered - model.disable_first_time) / core_period_ns));
+      end
+      expect_plane_disable(mask, "after a write in traffic");
+      grants_on(mask, 200, used, grants);
+      if (used != 0 || grants == 0) begin
+        bench_error($sformatf("%0d grants after writing PLANE_DISABLE 0x%04h, on %0d disabled planes",
+                              grants, mask, used));
+      end
+    end
+    if (writes_switched == 0) begin
+      bench_error("no grant while PLANE_DISABLE was written showed the new value");
+    end
+
+    // One plane left, which both lanes take in one cycle
+    lone = slow;
+    shared_before = model.shared_choices;
+    set_plane_disable(~(1 << lone) & 16'hFFFF);
+    grants_on(~(1 << lone) & 16'hFFFF, 300, used, grants);
+    if (used != 0 || grants == 0) begin
+      bench_error($sformatf("%0d grants with only plane %0d enabled, on %0d other planes", grants,
+                            lone, used));
+    end
+    if (model.shared_choices == shared_before) begin
+      bench_error($sformatf("both lanes never chose plane %0d in one cycle", lone));
+    end
+    bench_note($sformatf("%0d cycles in which both lanes chose plane %0d",
+                         model.shared_choices - shared_before, lone));
+
+    // The loaded plane disabled alone drains to 0
+    set_plane_disable(1 << slow);
+    wait_cycles(10);
+    previous = 65536;
+    for (int i = 0; i < 200 && previous != 0; i++) begin
+      read_load(slow, value);
+      if (value > previous) begin
+        bench_error($sformatf("LOAD[%0d] of a disabled plane rose from %0d to %0d", slow, previous,
+                              value));
+      end
+      previous = value;
+    end
+    if (previous != 0) bench_error($sformatf("LOAD[%0d] of a disabled plane did not drain to 0", slow));
+    wait_cycles(100);
+    read_load(slow, value);
+    if (value != 0) bench_error($sformatf("LOAD[%0d] reads %0d after draining to 0", slow, value));
+
+    // Both lanes on one plane load it with lane 0's window alone. With light
+    // traffic and no drain, its LOAD adds up every window exactly.
+    shared_plane = (slow + 1 + random_below(PLANES - 1)) % PLANES;
+    manager_enable = 0;
+    wait_streams_idle(2000);
+    wait_cycles(700);
+    set_drain(shared_plane, 0);
+    set_plane_disable(~(1 << shared_plane) & 16'hFFFF);
+    shared_before = model.shared_choices;
+    for (int i = 0; i < 40; i++) begin
+      int pick;
+      int cells;
+      cells = random_range(1, 8);
+      pick = random_below(24);
+      queue_enqueue(dests[pick], cells);
+      cells = random_range(1, 8);
+      pick = 48 + random_below(24);
+      queue_enqueue(dests[pick], cells);
+      wait_cycles(random_range(20, 40));
+    end
+    wait_cycles(100);
+    read_load(shared_plane, value);
+    bench_note($sformatf("LOAD[%0d] reads %0d after %0d cycles in which both lanes chose it",
+                         shared_plane, value, model.shared_choices - shared_before));
+    if (model.shared_choices == shared_before) begin
+      bench_error($sformatf("both lanes never chose plane %0d in one cycle under light traffic",
+                            shared_plane));
+    end
+    manager_enable = 1;
+
+    // A write of 0xFFFF changes nothing
+    set_plane_disable(1 << slow);
+    set_plane_disable(16'hFFFF);
+    expect_plane_disable(1 << slow, "after writing 0xFFFF");
+    grants_on(1 << slow, 300, used, grants);
+    if (used != 0) bench_error("grants on the disabled plane after writing 0xFFFF");
+
+    // Grants chosen before a write wait behind a lane held low, and only
+    // those 32 cycles after the write done are held to the new value
+    ready_mode[0] = READY_LOW;
+    wait_cycles(200);
+    ready_mode[0] = READY_ALWAYS;
+    checks_before = model.disable_checks;
+    set_plane_disable(16'h0FF0);
+    grants_on(16'h0FF0, 300, used, grants);
+    if (used != 0) bench_error("grants on disabled planes after a write behind a stalled lane");
+    if (model.disable_checks == checks_before) begin
+      bench_error("no grant after the stall was held to the new PLANE_DISABLE");
+    end
+
+    // A core reset clears the register. Software writes it again before the
+    // bound, so that no grant after the reset reaches a disabled plane.
+    set_plane_disable(16'h00FF);
+    core_reset_pulse(8);
+    wait_ports_open(100);
+    expect_plane_disable(0, "after a core reset");
+    set_plane_disable(16'hF000);
+    expect_plane_disable(16'hF000, "after a core reset and a write");
+    checks_before = model.disable_checks;
+    set_bound_all(1024);
+    grants_on(16'hF000, 500, used, grants);
+    if (used != 0 || grants == 0) begin
+      bench_error($sformatf("%0d grants after the core reset, on %0d disabled planes", grants, used));
+    end
+
+    if (!model.plane_tracking) bench_error("plane choice was not tracked after the core reset");
+    drain(3000);
+    check_registers();
+  endtask
+
+  // Runs named with commas follow one another, with both resets between them
+  task automatic run_tests(string names);
+    int start;
+    start = 0;
+    for (int i = 0; i <= names.len(); i++) begin
+      if (i == names.len() || names[i] == ",") begin
+        if (start > 0) begin
+          fork
+            core_reset_pulse(8);
+            ring_reset_pulse(3);
+          join
+        end
+        run_test(names.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "workload": run_workload();
@@ -1874,6 +2104,7 @@
       "ring": run_ring();
       "corners": run_corners();
       "throttle": run_throttle();
+      "planes": run_planes();
       default: bench_error($sformatf("no run named %s", name));
     endcase
   endtask
