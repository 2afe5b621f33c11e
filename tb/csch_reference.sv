// Transaction-level reference model of CSCH
package csch_reference_pkg;
  import csch_tb_pkg::*;

  // A report that is still too young, or too contended, to be counted on
  typedef struct {
    longint cycle;
    int dest;
    bit enqueue;
    int cells;
    logic [15:0] released;
  } report_record_t;

  typedef struct {
    int slice;
    int index;
    bit enqueue;
  } probe_record_t;

  class csch_reference;

    // A contended report is taken as applied this long after it was accepted.
    // It is well past the interface's bound, so the lower limit only lags.
    int late_cycles = 256;

    // After a register write is answered, grants picked before it may still
    // leave for this many cycles of a ready lane.
    int register_settle_cycles = 48;

    // A lane that was not ready keeps the grants chosen meanwhile in its
    // buffers, and at full rate the slices refill them as fast as the lane
    // drains them, so that later grants wait behind that backlog. The bench
    // sets a lane's bit in each cycle in which it is not ready, and clears it
    // after two ready cycles in a row with no grant valid, when the backlog is
    // gone. One such cycle is not enough, because the merge puts each slice's
    // picks on the lane only every other cycle. While the bit is set, the
    // lane's grants contend and the 16-cycle rule does not judge them
    // (interface page, Timing rules).
    bit lane_backlog[2] = '{0, 0};

    // Contention of a report needs every earlier report of its slice, since
    // a steady stream at one report every four cycles keeps a larger k true.
    // With the other reports ranked j = 1, 2, ... from the latest, at cycles
    // t_j, a report at cycle t is contended when t <= t_j + 4j + 12 for some
    // j. A new report raises every t_j + 4j by 4, so the largest of them
    // follows max(horizon, t) + 4 over the reports in cycle order. Accepts
    // older than every report still to be judged are folded into the
    // slice's horizon and dropped.
    localparam longint NO_HORIZON = -1_000_000_000;
    longint contention_horizon[SLICES];

    // +trace_dest=N prints every report and grant of destination N; 4096 prints
    // every grant, and 4097 every grant and report
    int trace_dest = -1;

    int dests_per_slice = SAFE_INDEX_LIMIT;
    bit probing = 0;
    probe_record_t probe_log[$];

    // Destination state since the last core reset
    int enqueued[DEST_SPAN];
    int enqueued_settled[DEST_SPAN];
    int granted[DEST_SPAN];
    int released[DEST_SPAN];
    int released_settled[DEST_SPAN];
    longint last_grant[DEST_SPAN];
    int judged_floor[DEST_SPAN];
    longint eligible_since[DEST_SPAN];
    bit touched[DEST_SPAN];
    int touched_list[$];

    report_record_t young[$];
    report_record_t late[$];
    longint bank_accepts[SLICES * 4][$];

    // Registers as the model knows them
    int bound_value[SLICES];
    int bound_target[SLICES];
    int bound_low[SLICES];
    int bound_high[SLICES];
    bit bound_pending[SLICES];
    longint bound_settle[SLICES];
    longint bound_changed[SLICES];

    bit picks_value[SLICES];
    bit picks_target[SLICES];
    bit picks_may[SLICES];
    bit picks_must[SLICES];
    bit picks_pending[SLICES];
    longint picks_settle[SLICES];

    // Counters since the last core reset
    int slice_cells[SLICES];
    int picks[SLICES];
    int enqueue_reports[SLICES];
    int occupancy_reports[SLICES];
    int invalid_reports[SLICES];
    int enqueue_dropped;
    int occupancy_dropped;
    int lane_grants[2];

    // Totals over the run
    longint exact_checks;
    longint exact_by_slice[SLICES];
    longint plane_checks;
    longint grants_total;

    // Round-robin order, checked while a slice has a fixed set of destinations
    // and no report competes for its slots
    bit order_tracking[SLICES] = '{0, 0, 0, 0};
    int order_dests[SLICES][$];
    int order_previous[SLICES] = '{-1, -1, -1, -1};
    longint order_checks = 0;

    // Turns under the bank mask, checked while a slice has a fixed set of
    // eligible destinations and reports keep one parity busy
    bit turn_tracking[SLICES] = '{0, 0, 0, 0};
    int turn_dests[SLICES][$];
    int turn_waits[SLICES][$];
    int turn_longest[SLICES][$];
    int turn_picks[SLICES] = '{0, 0, 0, 0};
    int turn_limit = 8;

    // Plane choice
    int load[PLANES];
    int drain[PLANES];
    int drain_target[PLANES];
    bit drain_pending[PLANES];
    int window_last[PLANES];
    int pointer;
    longint plane_cycle;
    bit plane_tracking;
    bit plane_started;

    function new();
      foreach (touched[d]) begin
        enqueued[d] = 0;
        enqueued_settled[d] = 0;
        granted[d] = 0;
        released[d] = 0;
        released_settled[d] = 0;
        last_grant[d] = 0;
        eligible_since[d] = -1;
        touched[d] = 0;
      end
      foreach (drain[p]) begin
        drain[p] = DRAIN_RESET;
        drain_pending[p] = 0;
      end
      foreach (bound_pending[k]) begin
        bound_pending[k] = 0;
        picks_pending[k] = 0;
      end
      exact_checks = 0;
      plane_checks = 0;
      grants_total = 0;
      foreach (exact_by_slice[k]) exact_by_slice[k] = 0;
      core_reset();
    endfunction

    // Core reset: the block forgets everything, and so do its neighbours
    function void core_reset();
      foreach (touched_list[i]) begin
        int dest;
        dest = touched_list[i];
        enqueued[dest] = 0;
        enqueued_settled[dest] = 0;
        granted[dest] = 0;
        released[dest] = 0;
        released_settled[dest] = 0;
        last_grant[dest] = cycle_now;
        judged_floor[dest] = 0;
        eligible_since[dest] = -1;
        touched[dest] = 0;
      end
      touched_list.delete();
      young.delete();
      late.delete();
      foreach (bank_accepts[b]) bank_accepts[b].delete();

      for (int k = 0; k < SLICES; k++) begin
        bound_value[k] = 0;
        bound_low[k] = 0;
        bound_high[k] = bound_pending[k] ? bound_target[k] : 0;
        bound_settle[k] = cycle_now;
        picks_value[k] = 1;
        picks_may[k] = 1;
        picks_must[k] = !(picks_pending[k] && !picks_target[k]);
        picks_settle[k] = cycle_now;
        slice_cells[k] = 0;
        picks[k] = 0;
        enqueue_reports[k] = 0;
        occupancy_reports[k] = 0;
        invalid_reports[k] = 0;
        contention_horizon[k] = NO_HORIZON;
      end
      enqueue_dropped = 0;
      occupancy_dropped = 0;
      lane_grants[0] = 0;
      lane_grants[1] = 0;
      probe_log.delete();

      foreach (load[p]) begin
        load[p] = 0;
        window_last[p] = 0;
        drain[p] = DRAIN_RESET;
      end
      pointer = 0;
      plane_started = 0;
      plane_tracking = 1;
    endfunction

    function void touch(int dest);
      if (!touched[dest]) begin
        touched[dest] = 1;
        eligible_since[dest] = -1;
        last_grant[dest] = cycle_now;
        judged_floor[dest] = 0;
        touched_list.push_back(dest);
      end
    endfunction

    function bit index_valid(int index);
      return index < dests_per_slice;
    endfunction

    // Reports accepted at the ports
    function void enqueue_accepted(longint cycle, logic [39:0] word);
      int dest;
      int slice;
      int index;
      report_record_t record;
      dest = word[11:0];
      slice = word[11:10];
      index = word[9:0];
      if (word[39:28] != 0) begin
        enqueue_dropped++;
        return;
      end
      if (probing && index >= SAFE_INDEX_LIMIT) begin
        probe_log.push_back('{slice, index, 1'b1});
        return;
      end
      if (!index_valid(index)) begin
        invalid_reports[slice]++;
        return;
      end
      enqueue_reports[slice]++;
      touch(dest);
      enqueued[dest] += word[27:12];
      if (dest == trace_dest || trace_dest == 4097) begin
        $display("TRACE cycle %0d enqueue 0x%03h %0d cells", cycle, dest, word[27:12]);
      end
      record = '{cycle, dest, 1'b1, int'(word[27:12]), 16'h0};
      young.push_back(record);
      bank_accepts[slice * 4 + index % 4].push_back(cycle);
    endfunction

    function void occupancy_accepted(longint cycle, logic [47:0] word);
      int dest;
      int slice;
      int index;
      logic [15:0] value;
      report_record_t record;
      dest = word[11:0];
      slice = word[11:10];
      index = word[9:0];
      if (word[47:44] != 0) begin
        occupancy_dropped++;
        return;
      end
      if (probing && index >= SAFE_INDEX_LIMIT) begin
        probe_log.push_back('{slice, index, 1'b0});
        return;
      end
      if (!index_valid(index)) begin
        invalid_reports[slice]++;
        return;
      end
      occupancy_reports[slice]++;
      touch(dest);
      value = word[43:28];
      if (newer16(value, 16'(released[dest]))) begin
        released[dest] += int'(16'(value - 16'(released[dest])));
      end
      if (dest == trace_dest || trace_dest == 4097) begin
        $display("TRACE cycle %0d occupancy 0x%03h arrived %0d released %0d", cycle, dest,
                 word[27:12], value);
      end
      record = '{cycle, dest, 1'b0, 0, value};
      young.push_back(record);
      bank_accepts[slice * 4 + index % 4].push_back(cycle);
    endfunction

    // The probe reports went to local indices from SAFE_INDEX_LIMIT up; now that
    // the slices' count of invalid ones is known, book them.
    function void probe_resolved(int dests);
      dests_per_slice = dests;
      probing = 0;
      foreach (probe_log[i]) begin
        if (probe_log[i].index >= dests) begin
          invalid_reports[probe_log[i].slice]++;
        end else if (probe_log[i].enqueue) begin
          enqueue_reports[probe_log[i].slice]++;
        end else begin
          occupancy_reports[probe_log[i].slice]++;
        end
      end
      probe_log.delete();
    endfunction

    // A slice's accepts before a cycle folded into a horizon, in cycle order
    // across its banks; with pop set they leave the lists.
    function longint fold_accepts(int slice, longint horizon, longint first_kept, bit pop);
      int next[4];
      foreach (next[b]) next[b] = 0;
      forever begin
        int best;
        longint earliest;
        best = -1;
        earliest = 0;
        for (int b = 0; b < 4; b++) begin
          int bucket;
          bucket = slice * 4 + b;
          if (next[b] < bank_accepts[bucket].size() && bank_accepts[bucket][next[b]] < first_kept &&
              (best < 0 || bank_accepts[bucket][next[b]] < earliest)) begin
            best = b;
            earliest = bank_accepts[bucket][next[b]];
          end
        end
        if (best < 0) return horizon;
        horizon = (horizon > earliest ? horizon : earliest) + 4;
        if (pop) void'(bank_accepts[slice * 4 + best].pop_front());
        else next[best]++;
      end
    endfunction

    // Contention as the interface defines it: for some k, more than k other
    // reports for the same slice accepted in the 16 + 4k cycles before this
    // one. Reports accepted in its own cycle don't count.
    function bit contended(report_record_t record);
      int slice;
      slice = record.dest >> 10;
      return record.cycle <= fold_accepts(slice, contention_horizon[slice], record.cycle, 0) +
                             REPORT_RULE_CYCLES - 4;
    endfunction

    // First cycle in which a report for the slice is uncontended, if no
    // other report for it is accepted before then
    function longint quiet_from(int slice);
      return fold_accepts(slice, contention_horizon[slice], cycle_now + 1, 0) +
             REPORT_RULE_CYCLES - 3;
    endfunction

    function void fold(report_record_t record);
      if (record.enqueue) begin
        enqueued_settled[record.dest] += record.cells;
      end else if (newer16(record.released, 16'(released_settled[record.dest]))) begin
        released_settled[record.dest] +=
            int'(16'(record.released - 16'(released_settled[record.dest])));
      end
    endfunction

    // Once a cycle, before the grants of that cycle are checked
    function void advance(longint cycle, int ready_run[2]);
      while (young.size() > 0 && young[0].cycle <= cycle - REPORT_RULE_CYCLES) begin
        report_record_t record;
        record = young.pop_front();
        if (contended(record)) late.push_back(record);
        else fold(record);
      end
      while (late.size() > 0 && late[0].cycle <= cycle - late_cycles) begin
        fold(late.pop_front());
      end
      foreach (contention_horizon[k]) begin
        contention_horizon[k] = fold_accepts(k, contention_horizon[k], cycle - 2 * REPORT_RULE_CYCLES, 1);
      end

      for (int k = 0; k < SLICES; k++) begin
        if (!bound_pending[k] && cycle >= bound_settle[k] &&
            ready_run[k / 2] >= register_settle_cycles) begin
          bound_low[k] = bound_value[k];
          bound_high[k] = bound_value[k];
        end
        if (!picks_pending[k] && cycle >= picks_settle[k] &&
            ready_run[k / 2] >= register_settle_cycles) begin
          picks_may[k] = picks_value[k];
          picks_must[k] = picks_value[k];
        end
      end
    endfunction

    // Register writes, bracketed by the ring access that carries them
    function void bound_write_started(int slice, int value);
      value = value & 16'h7FFF;
      bound_pending[slice] = 1;
      bound_target[slice] = value;
      if (value < bound_low[slice]) bound_low[slice] = value;
      if (value > bound_high[slice]) bound_high[slice] = value;
      bound_changed[slice] = cycle_now;
    endfunction

    function void bound_write_ended(int slice, longint cycle);
      bound_pending[slice] = 0;
      bound_value[slice] = bound_target[slice];
      bound_settle[slice] = cycle + register_settle_cycles;
      bound_changed[slice] = cycle;
    endfunction

    // After an aborted write the bench reads the register back
    function void bound_read_back(int slice, int value, longint cycle);
      bound_pending[slice] = 0;
      bound_value[slice] = value;
      if (value < bound_low[slice]) bound_low[slice] = value;
      if (value > bound_high[slice]) bound_high[slice] = value;
      bound_settle[slice] = cycle + register_settle_cycles;
      bound_changed[slice] = cycle;
    endfunction

    function void control_write_started(int slice, bit enable);
      picks_pending[slice] = 1;
      picks_target[slice] = enable;
      if (enable) picks_may[slice] = 1;
      else picks_must[slice] = 0;
    endfunction

    function void control_write_ended(int slice, longint cycle);
      picks_pending[slice] = 0;
      picks_value[slice] = picks_target[slice];
      picks_settle[slice] = cycle + register_settle_cycles;
    endfunction

    // The load model runs three cycles behind the ports and only catches up
    // when a grant arrives, so bring it up to date around a drain change.
    function void drain_write_started(int plane, int value);
      plane_advance(cycle_now - 3);
      drain_pending[plane] = 1;
      drain_target[plane] = value & 8'hFF;
    endfunction

    function void drain_write_ended(int plane);
      plane_advance(cycle_now - 3);
      drain_pending[plane] = 0;
      drain[plane] = drain_target[plane];
    endfunction

    function void plane_lost(string reason);
      if (plane_tracking) begin
        plane_tracking = 0;
        bench_note($sformatf("plane choice no longer checked exactly: %s", reason));
      end
    endfunction

    // One cycle of the load update, with the windows chosen in this cycle
    function void plane_step(bit chosen, int windows[PLANES]);
      for (int p = 0; p < PLANES; p++) begin
        int next;
        if (drain_pending[p] && load[p] != 0) begin
          plane_lost($sformatf("DRAIN[%0d] written while plane %0d was loaded", p, p));
        end
        next = load[p] - drain[p];
        if (next < 0) next = 0;
        next += 16 * window_last[p];
        if (next > 65535) next = 65535;
        load[p] = next;
        window_last[p] = windows[p];
      end
      if (chosen) pointer = (pointer + 1) % PLANES;
      plane_cycle++;
    endfunction

    function void plane_advance(longint cycle);
      int none[PLANES];
      foreach (none[p]) none[p] = 0;
      if (!plane_started) begin
        plane_started = 1;
        plane_cycle = cycle;
      end
      while (plane_cycle < cycle) plane_step(0, none);
    endfunction

    function int plane_pick(int excluded);
      int best;
      best = -1;
      for (int i = 0; i < PLANES; i++) begin
        int p;
        p = (pointer + i) % PLANES;
        if (p != excluded && (best < 0 || load[p] < load[best])) best = p;
      end
      return best;
    endfunction

    // Grants that first became valid in cycle t were chosen in cycle t - 3
    function void plane_choices(longint cycle, bit has0, logic [63:0] word0, bit has1,
                                logic [63:0] word1);
      int windows[PLANES];
      int expected;
      longint choice_cycle;
      if (!(has0 || has1) || !plane_tracking) return;
      choice_cycle = cycle - 3;
      if (plane_started && plane_cycle > choice_cycle) begin
        plane_lost("grants out of step with the load model");
        return;
      end
      plane_advance(choice_cycle);
      foreach (windows[p]) windows[p] = 0;
      if (has0) begin
        expected = plane_pick(-1);
        plane_checks++;
        if (word0[15:12] != expected) begin
          bench_error($sformatf(
              "lane 0 grant of destination 0x%03h took plane %0d, model chose %0d (L=%s P=%0d)",
              word0[11:0], word0[15:12], expected, load_text(), pointer));
        end
        windows[word0[15:12]] += word0[22:16];
      end
      if (has1) begin
        expected = plane_pick(has0 ? int'(word0[15:12]) : -1);
        plane_checks++;
        if (word1[15:12] != expected) begin
          bench_error($sformatf(
              "lane 1 grant of destination 0x%03h took plane %0d, model chose %0d (lane 0 %s, L=%s P=%0d)",
              word1[11:0], word1[15:12], expected, has0 ? "chose too" : "idle", load_text(),
              pointer));
        end
        windows[word1[15:12]] += word1[22:16];
      end
      plane_step(1, windows);
    endfunction

    function string load_text();
      string text;
      text = "";
      foreach (load[p]) text = {text, $sformatf("%0s%0d", p == 0 ? "" : ",", load[p])};
      return text;
    endfunction

    // Every grant, at the cycle in which it first became valid
    function void grant_seen(longint cycle, int lane, logic [63:0] word, int ready_run);
      int dest;
      int slice;
      int index;
      int window;
      int backlog;
      int budget;
      int limit;
      logic [15:0] sequence_expected;
      dest = word[11:0];
      slice = word[11:10];
      index = word[9:0];
      window = word[22:16];
      grants_total++;

      if (word[63:39] != 0) begin
        bench_error($sformatf("grant on lane %0d has reserved bits 0x%07h", lane, word[63:39]));
      end
      if (slice / 2 != lane) begin
        bench_error($sformatf("lane %0d carried a grant of slice %0d (destination 0x%03h)", lane,
                              slice, dest));
      end
      if (!index_valid(index)) begin
        bench_error($sformatf("grant of invalid destination 0x%03h (index %0d, %0d a slice)", dest,
                              index, dests_per_slice));
      end
      if (window < 1 || window > MAX_WINDOW) begin
        bench_error($sformatf("grant of destination 0x%03h has window %0d", dest, window));
      end
      sequence_expected = 16'(granted[dest]);
      if (word[38:23] != sequence_expected) begin
        bench_error($sformatf("destination 0x%03h granted sequence %0d, expected %0d", dest,
                              word[38:23], sequence_expected));
      end
      if (!picks_may[slice]) begin
        bench_error($sformatf("slice %0d granted destination 0x%03h with its picks disabled",
                              slice, dest));
      end
      if (order_tracking[slice]) check_order(slice, dest);
      if (turn_tracking[slice]) check_turns(slice, dest);

      // Upper limit from every report accepted before this cycle
      backlog = enqueued[dest] - granted[dest];
      budget = bound_high[slice] - (granted[dest] - released[dest]);
      limit = backlog;
      if (budget < limit) limit = budget;
      if (MAX_WINDOW < limit) limit = MAX_WINDOW;
      if (window > limit) begin
        bench_error($sformatf(
            "destination 0x%03h granted %0d cells: backlog %0d, granted %0d, released %0d, bound %0d",
            dest, window, backlog, granted[dest], released[dest], bound_high[slice]));
      end

      // Lower limit from the reports that the 16-cycle rule says were applied
      judged_floor[dest] = 0;
      if (ready_run >= REPORT_RULE_CYCLES && !lane_backlog[lane]) begin
        int floor;
        floor = enqueued_settled[dest] - granted[dest];
        budget = bound_low[slice] - (granted[dest] - released_settled[dest]);
        if (budget < floor) floor = budget;
        if (MAX_WINDOW < floor) floor = MAX_WINDOW;
        if (floor >= 1) begin
          judged_floor[dest] = floor;
          exact_checks++;
          exact_by_slice[slice]++;
          if (window < floor) begin
            bench_error($sformatf(
                "destination 0x%03h granted %0d cells, reports 16 cycles old allow %0d (settled backlog %0d, released %0d, bound %0d)",
                dest, window, floor, enqueued_settled[dest] - granted[dest],
                released_settled[dest], bound_low[slice]));
          end
        end
      end

      if (dest == trace_dest || trace_dest >= 4096) begin
        $display("TRACE cycle %0d grant 0x%03h window %0d seq %0d plane %0d", cycle, dest, window,
                 word[38:23], word[15:12]);
      end
      granted[dest] += window;
      slice_cells[slice] += window;
      picks[slice]++;
      lane_grants[lane]++;
      last_grant[dest] = cycle;
      eligible_since[dest] = -1;
    endfunction

    // The winner must be the first destination after the previous winner, in
    // order of local index and with wrap, that still has a backlog
    function void check_order(int slice, int dest);
      int count;
      int start;
      int expected;
      count = order_dests[slice].size();
      if (order_previous[slice] >= 0) begin
        start = 0;
        foreach (order_dests[slice][i]) if (order_dests[slice][i] == order_previous[slice]) start = i;
        expected = -1;
        for (int i = 1; i <= count && expected < 0; i++) begin
          int candidate;
          candidate = order_dests[slice][(start + i) % count];
          if (backlog_of(candidate) > 0) expected = candidate;
        end
        order_checks++;
        if (dest != expected) begin
          bench_error($sformatf("slice %0d picked destination 0x%03h after 0x%03h, round robin gives 0x%03h",
                                slice, dest, order_previous[slice], expected));
        end
      end
      order_previous[slice] = dest;
    endfunction

    function void track_order(int slice, int dests[$]);
      order_dests[slice] = dests;
      order_dests[slice].sort();
      order_previous[slice] = -1;
      order_tracking[slice] = 1;
    endfunction

    // Every destination of the set must be granted at least once in every
    // turn_limit picks of its slice
    function void check_turns(int slice, int dest);
      bit member;
      member = 0;
      turn_picks[slice]++;
      foreach (turn_dests[slice][i]) begin
        if (turn_dests[slice][i] == dest) begin
          member = 1;
          turn_waits[slice][i] = 0;
        end else begin
          turn_waits[slice][i]++;
          if (turn_waits[slice][i] > turn_longest[slice][i]) begin
            turn_longest[slice][i] = turn_waits[slice][i];
          end
          if (turn_waits[slice][i] == turn_limit) begin
            bench_error($sformatf("slice %0d passed over destination 0x%03h for %0d picks in a row",
                                  slice, turn_dests[slice][i], turn_limit));
          end
        end
      end
      if (!member) begin
        bench_error($sformatf("slice %0d granted destination 0x%03h, outside its eligible set",
                              slice, dest));
      end
    endfunction

    function void track_turns(int slice, int dests[$]);
      turn_dests[slice] = dests;
      turn_waits[slice].delete();
      turn_longest[slice].delete();
      foreach (dests[i]) begin
        turn_waits[slice].push_back(0);
        turn_longest[slice].push_back(0);
      end
      turn_picks[slice] = 0;
      turn_tracking[slice] = 1;
    endfunction

    // Window that settled reports make certain, 0 when none
    function int certain_window(int dest);
      int floor;
      int budget;
      int slice;
      slice = dest >> 10;
      floor = enqueued_settled[dest] - granted[dest];
      budget = bound_low[slice] - (granted[dest] - released_settled[dest]);
      if (budget < floor) floor = budget;
      if (!picks_must[slice]) floor = 0;
      return floor < 0 ? 0 : floor;
    endfunction

    // A destination that stays eligible must be picked within a round of its
    // slice's eligible destinations; a pick every two cycles, with slack for
    // skipped slots and the refresh after a bound change. This holds only where
    // the bank masking treats all of them alike, as in a slice whose
    // destinations share one bank, so the check is limited to chosen slices.
    bit starvation_slices[SLICES] = '{0, 0, 0, 0};

    function void check_starvation(longint cycle, int ready_run[2]);
      int eligible[SLICES];
      foreach (eligible[k]) eligible[k] = 0;
      foreach (touched_list[i]) begin
        int dest;
        dest = touched_list[i];
        if (certain_window(dest) >= 1) begin
          eligible[dest >> 10]++;
          if (eligible_since[dest] < 0) eligible_since[dest] = cycle;
        end else begin
          eligible_since[dest] = -1;
        end
      end
      foreach (touched_list[i]) begin
        int dest;
        int slice;
        longint limit;
        longint waiting_from;
        dest = touched_list[i];
        slice = dest >> 10;
        limit = 4 * eligible[slice] + 200;
        if (eligible_since[dest] < 0 || !starvation_slices[slice]) continue;
        if (cycle - bound_changed[slice] < 1300) continue;
        if (ready_run[slice / 2] < limit) continue;
        waiting_from = eligible_since[dest] > last_grant[dest] ? eligible_since[dest]
                                                               : last_grant[dest];
        if (cycle - waiting_from > limit) begin
          bench_error($sformatf(
              "destination 0x%03h eligible for %0d cycles without a grant (window %0d, %0d eligible in slice %0d)",
              dest, cycle - waiting_from, certain_window(dest), eligible[slice], slice));
          eligible_since[dest] = cycle;
          last_grant[dest] = cycle;
        end
      end
    endfunction

    function int backlog_of(int dest);
      return enqueued[dest] - granted[dest];
    endfunction

    function int total_backlog();
      int total;
      total = 0;
      foreach (touched_list[i]) total += enqueued[touched_list[i]] - granted[touched_list[i]];
      return total;
    endfunction

    // Expected register value; known is 0 where the model cannot tell
    function void expected_register(int node, logic [7:0] addr, output logic [15:0] value,
                                    output bit known);
      known = 1;
      value = 0;
      if (node == NODE_TOP) begin
        case (addr)
          TOP_ID: value = ID_VALUE;
          TOP_STATUS: value = 1;
          TOP_ENQ_DROPPED: value = 16'(enqueue_dropped);
          TOP_OCC_DROPPED: value = 16'(occupancy_dropped);
          default: value = 0;
        endcase
      end else if (node == NODE_GRANT) begin
        if (addr < 8'h10) begin
          value = 16'(drain[addr]);
          known = !drain_pending[addr];
        end else if (addr >= GRANT_SLICE_CELLS && addr < GRANT_SLICE_CELLS + 4) begin
          value = 16'(slice_cells[addr - GRANT_SLICE_CELLS]);
        end else if (addr == GRANT_LANE0_GRANTS) begin
          value = 16'(lane_grants[0]);
        end else if (addr == GRANT_LANE1_GRANTS) begin
          value = 16'(lane_grants[1]);
        end else if (addr >= GRANT_LOAD && addr < GRANT_LOAD + PLANES) begin
          known = plane_tracking;
          value = 16'(load[addr - GRANT_LOAD]);
        end else begin
          value = 0;
        end
      end else if (node >= 1 && node <= 4) begin
        int slice;
        slice = node - 1;
        case (addr)
          SLICE_BOUND: begin
            value = 16'(bound_value[slice]);
            known = !bound_pending[slice];
          end
          SLICE_CONTROL: begin
            value = 16'(picks_value[slice]);
            known = !picks_pending[slice];
          end
          SLICE_STATUS: value = 0;
          SLICE_GRANTED_CELLS: value = 16'(slice_cells[slice]);
          SLICE_PICKS: value = 16'(picks[slice]);
          SLICE_ENQ_REPORTS: value = 16'(enqueue_reports[slice]);
          SLICE_OCC_REPORTS: value = 16'(occupancy_reports[slice]);
          SLICE_INVALID_REPORTS: begin
            value = 16'(invalid_reports[slice]);
            known = !probing;
          end
          default: value = 0;
        endcase
      end else begin
        known = 0;
      end
    endfunction

  endclass

endpackage
