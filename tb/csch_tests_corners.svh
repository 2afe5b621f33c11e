// Run corners, included into csch_tb after the other runs

  // A ring read with frames for no node in the slots right behind it, so that
  // the response waits for a free slot at its node
  task automatic crowded_read(int node, logic [7:0] addr, int followers, output logic [3:0] kind,
                              output logic [15:0] value);
    fork
      ring.access(node, 1'b0, addr, 16'h0, kind, value);
      begin
        while (ring.state[node] != 3) @(posedge ring_clk);
        for (int i = 0; i < followers; i++) begin
          int other;
          logic [7:0] address;
          logic [15:0] data;
          data = 16'(random_word());
          address = 8'(random_word());
          other = 6 + random_below(10);
          ring.send_passing(frame_word(KIND_READ, other, address, data));
        end
      end
    join
  endtask

  // Reads whose value never changes, at every node: an abort or the value
  function automatic logic [7:0] constant_address(int node);
    if (node == NODE_TOP) return TOP_ID;
    if (node == NODE_GRANT) return GRANT_DRAIN + 8'd3;
    return SLICE_CONTROL;
  endfunction

  function automatic logic [15:0] constant_value(int node);
    if (node == NODE_TOP) return ID_VALUE;
    if (node == NODE_GRANT) return DRAIN_RESET;
    return 16'h0001;
  endfunction

  task automatic constant_read(int node, int followers, bit abort_expected);
    logic [3:0] kind;
    logic [15:0] value;
    crowded_read(node, constant_address(node), followers, kind, value);
    if (kind == KIND_ABORT) begin
      if (!abort_expected) bench_error($sformatf("ring read of node %0d aborted", node));
    end else if (abort_expected) begin
      bench_error($sformatf("ring read of node %0d during a core reset was not aborted", node));
    end else if (value !== constant_value(node)) begin
      bench_error($sformatf("node %0d register 0x%02h reads 0x%04h, expected 0x%04h", node,
                            constant_address(node), value, constant_value(node)));
    end
  endtask

  task automatic all_nodes_read(int followers, bit abort_expected);
    fork
      constant_read(0, followers, abort_expected);
      constant_read(1, followers + 1, abort_expected);
      constant_read(2, followers + 2, abort_expected);
      constant_read(3, followers + 3, abort_expected);
      constant_read(4, followers + 4, abort_expected);
      constant_read(5, followers + 5, abort_expected);
    join
  endtask

  // Every node answers while the core reset holds its level, with and
  // without frames behind the request
  task automatic ring_aborts();
    fork
      core_reset_pulse(400);
      begin
        wait_cycles(20);
        all_nodes_read(0, 1);
      end
    join
    wait_ports_open(400);
  endtask

  // Single drops next to the upper byte's carry, each after idle cycles and
  // read back, then pairs from both streams in one cycle
  task automatic occupancy_drop(int way);
    int slice;
    int index;
    index = random_below(model.dests_per_slice);
    slice = random_below(SLICES);
    queue_drops(make_dest(slice, index), 0, way);
    wait_queued(200);
  endtask

  task automatic drops_to(int target);
    while (model.occupancy_dropped < target - 1) occupancy_drop(2);
    while (model.occupancy_dropped < target) occupancy_drop(random_below(2));
  endtask

  task automatic drop_carries(int base);
    drops_to(base + 8'hFA);
    while (model.occupancy_dropped < base + 16'h103) begin
      occupancy_drop(random_below(2));
      check_register(NODE_TOP, TOP_OCC_DROPPED);
    end
    drops_to(base + 16'h1FB);
    for (int i = 0; i < 4; i++) begin
      occupancy_drop(2);
      check_register(NODE_TOP, TOP_OCC_DROPPED);
    end
  endtask

  // Occupancy reports for slice 3 on stream 0, faster than its buffer frees
  // entries, so that the distribution queue runs out of credits
  task automatic occupancy_flood(int count);
    int idle[$];
    idle = manager_dests;
    pick_dests(idle, 3, 16, 0);
    for (int i = 0; i < count; i++) begin
      queue_occupancy(0, occupancy_word(idle[idle.size() - 1 - random_below(16)], 0, 0));
    end
    wait_queued(20 * count);
  endtask

  // Exact order under a one-parity report stream. With reports always waiting
  // for one parity the picks alternate between masked and open, so the
  // interface's pointer rule fixes every winner once the mask's phase, the
  // starting pointer and how many picks a winner stays in flight are known.
  // A winner is out of the vector for the next two picks, or three when its
  // bank's parity makes its read wait a cycle for its slot. Which parity
  // waits depends on the cycle in which picks were enabled, so both are
  // tried.
  // The check tries every combination of those and fails when none gives the
  // granted sequence.
  function automatic int first_after(int set[$], bit excluded[$], int pointer, int skip_parity);
    int best;
    int lowest;
    best = -1;
    lowest = -1;
    foreach (set[i]) begin
      if (excluded[i] || (skip_parity >= 0 && set[i] % 2 == skip_parity)) continue;
      if (set[i] > pointer && (best < 0 || set[i] < set[best])) best = i;
      if (lowest < 0 || set[i] < set[lowest]) lowest = i;
    end
    return best >= 0 ? best : lowest;
  endfunction

  function automatic bit order_fits(int set[$], int granted[$], int parity, int start,
                                    bit masked_first, int in_flight_even, int in_flight_odd);
    int pointer;
    int position;
    bit masked_before;
    int busy_until[$];
    pointer = set[start];
    position = 0;
    masked_before = !masked_first;
    foreach (set[i]) busy_until.push_back(-1);
    for (int pick = 0; pick < 4 * granted.size() && position < granted.size(); pick++) begin
      bit excluded[$];
      bit masked;
      int turn;
      int winner;
      masked = !masked_before;
      foreach (set[i]) excluded.push_back(busy_until[i] >= pick);
      turn = first_after(set, excluded, pointer, -1);
      winner = first_after(set, excluded, pointer, masked ? parity : -1);
      if (winner < 0) begin
        masked_before = 1;
        continue;
      end
      if (set[winner] != granted[position]) return 0;
      position++;
      busy_until[winner] = pick + (set[winner] % 2 == 1 ? in_flight_odd : in_flight_even);
      if (!(masked && set[turn] % 2 == parity)) pointer = set[winner];
      masked_before = masked;
    end
    return position == granted.size();
  endfunction

  // A round with enable_parity below 0 is the reference for the others, which
  // are enabled an even or odd number of core periods after it, so that their
  // picks start on either slot parity
  task automatic exact_turns(int base, int offsets[4], int report_index, int picks,
                             int enable_parity, int lean);
    int set[$];
    int granted[$];
    int waited;
    string fits;
    int fitting;
    realtime enable_time;
    foreach (offsets[i]) set.push_back(base + offsets[i]);
    set_control(0, 0);
    foreach (set[i]) begin
      fabric.manual[make_dest(0, set[i])] = 1;
      queue_enqueue(make_dest(0, set[i]), 3000);
    end
    wait_streams_idle(1000);

    bank_reports_on = 1;
    fork
      bank_reports(make_dest(0, report_index));
    join_none
    wait_cycles(40);

    // The picks start before the enabling write's answer is back
    if (enable_parity >= 0) wait_enable_edge(enable_parity == 1, lean);
    fork
      set_control(0, 1);
    join_none
    while (ring.state[slice_node(0)] != 3) @(posedge ring_clk);
    enable_time = ring.sent_time[slice_node(0)];
    if (enable_parity < 0) first_enable_time = enable_time;
    waited = 0;
    while (granted.size() < picks && waited < 4 * picks + 400) begin
      @(posedge core_clk);
      waited++;
      if (gnt_valid[0] === 1'b1 && gnt_ready[0] && gnt_data[0][11:10] == 2'd0) begin
        granted.push_back(int'(gnt_data[0][9:0]));
      end
    end
    set_control(0, 0);
    bank_reports_on = 0;
    wait_streams_idle(1000);
    set_control(0, 1);
    drain(3000);

    fits = "";
    fitting = 0;
    for (int start = 0; start < 4; start++) begin
      for (int masked_first = 0; masked_first < 2; masked_first++) begin
        for (int odd_later = 0; odd_later < 2; odd_later++) begin
          if (order_fits(set, granted, report_index % 2, start, masked_first, 3 - odd_later,
                         2 + odd_later)) begin
            fitting++;
            if (fits == "") begin
              fits = $sformatf(" (pointer %0d, %0s first, %0s winners out for three picks)",
                               set[start], masked_first ? "masked" : "open",
                               odd_later ? "odd" : "even");
            end
          end
        end
      end
    end
    if (granted.size() < picks) begin
      bench_error($sformatf("slice 0 granted %0d of %0d picks under the bank mask", granted.size(),
                            picks));
    end else if (fits == "") begin
      string text;
      text = "";
      for (int i = 0; i < 24; i++) text = {text, $sformatf(" %0d", granted[i])};
      bench_error($sformatf("slice 0 order under reports to index %0d fits no pointer, phase or delay:%s ...",
                            report_index, text));
    end else begin
      bench_note($sformatf("slice 0 order of %0d picks of %0d, %0d, %0d, %0d under reports to index %0d, enabled %0.2f core periods after the first, fits %0d of 16 starts, first%s",
                           granted.size(), set[0], set[1], set[2], set[3], report_index,
                           (enable_time - first_enable_time) / core_period_ns,
                           fitting, fits));
    end
  endtask

  task automatic exact_turn_rounds();
    set_bound(0, 16'h7FFF);
    exact_turns(0, '{4, 32, 33, 35}, 8, 120, -1, 0);
    exact_turns(0, '{4, 32, 33, 35}, 8, 120, 1, 1);
    exact_turns(0, '{4, 32, 33, 35}, 8, 120, 1, -1);
    exact_turns(294, '{0, 1, 3, 4}, 8, 120, 1, 1);
    exact_turns(294, '{0, 1, 3, 4}, 8, 120, 1, -1);
    exact_turns(294, '{0, 1, 3, 4}, 9, 120, 0, 0);
    exact_turns(0, '{4, 32, 33, 35}, 9, 120, 1, 1);
    exact_turns(0, '{4, 32, 33, 35}, 9, 120, 1, -1);
  endtask

  // Turns from a known pointer. A lone grant puts the pointer on its
  // destination, and each destination of the set then gets one window of
  // backlog, so it is granted once and never comes back into the vector.
  // The check allows every mask sequence that the masking rule allows,
  // because the ports fix only roughly when a report starts to wait.
  function automatic int next_after(int set[$], int done, int pointer, int skip_parity);
    int best;
    int lowest;
    best = -1;
    lowest = -1;
    foreach (set[i]) begin
      if (done[i] || (skip_parity >= 0 && set[i] % 2 == skip_parity)) continue;
      if (set[i] > pointer && (best < 0 || set[i] < set[best])) best = i;
      if (lowest < 0 || set[i] < set[lowest]) lowest = i;
    end
    return best >= 0 ? best : lowest;
  endfunction

  // A parity is never masked in two picks in a row. The search runs from a
  // list of open states, since the simulator takes no recursive function.
  typedef struct {
    int pointer;
    int masked_before;
    int done;
    int position;
    int depth;
  } turn_state_t;

  function automatic bit turns_allowed(int set[$], int granted[$], int pointer);
    turn_state_t open[$];
    for (int masked_before = -1; masked_before < 2; masked_before++) begin
      open.push_back('{pointer, masked_before, 0, 0, 0});
    end
    while (open.size() > 0) begin
      turn_state_t state;
      state = open.pop_back();
      if (state.position == granted.size()) return 1;
      if (state.depth > 4 * set.size()) continue;
      for (int mask = -1; mask < 2; mask++) begin
        int turn;
        int winner;
        turn_state_t next;
        if (mask >= 0 && mask == state.masked_before) continue;
        turn = next_after(set, state.done, state.pointer, -1);
        winner = next_after(set, state.done, state.pointer, mask);
        next = state;
        next.masked_before = mask;
        next.depth = state.depth + 1;
        if (winner < 0) begin
          if (turn >= 0) open.push_back(next);
          continue;
        end
        if (set[winner] != granted[state.position]) continue;
        next.done = state.done | (1 << winner);
        next.position = state.position + 1;
        if (!(mask >= 0 && set[turn] % 2 == mask)) next.pointer = set[winner];
        open.push_back(next);
      end
    end
    return 0;
  endfunction

  // Order with reports for one parity waiting at every pick, for the note
  function automatic string masked_order(int set[$], int pointer, int parity);
    int done;
    bit masked;
    string text;
    done = 0;
    masked = 1;
    text = "";
    for (int pick = 0; pick < 4 * set.size(); pick++) begin
      int turn;
      int winner;
      turn = next_after(set, done, pointer, -1);
      if (turn < 0) break;
      winner = next_after(set, done, pointer, masked ? parity : -1);
      if (winner >= 0) begin
        text = {text, $sformatf(" %0d", set[winner])};
        done = done | (1 << winner);
        if (!(masked && set[turn] % 2 == parity)) pointer = set[winner];
      end
      masked = !masked;
    end
    return text;
  endfunction

  task automatic pointer_turns(int pointer, int offsets[4], int report_index);
    int set[$];
    int granted[$];
    int granted_before;
    int waited;
    string text;
    string expected;
    foreach (offsets[i]) set.push_back(pointer + offsets[i]);

    // Pointer on a lone winner
    fabric.manual[make_dest(0, pointer)] = 1;
    granted_before = model.granted[make_dest(0, pointer)];
    queue_enqueue(make_dest(0, pointer), 5);
    waited = 0;
    while (model.granted[make_dest(0, pointer)] < granted_before + 5 && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (model.granted[make_dest(0, pointer)] < granted_before + 5) begin
      bench_error($sformatf("slice 0 did not grant destination %0d alone", pointer));
    end
    wait_cycles(40);

    // One window each, loaded with the picks off
    set_control(0, 0);
    foreach (set[i]) begin
      fabric.manual[make_dest(0, set[i])] = 1;
      queue_enqueue(make_dest(0, set[i]), 20 + 7 * i);
    end
    wait_streams_idle(1000);
    wait_cycles(40);

    bank_reports_on = 1;
    fork
      bank_reports(make_dest(0, report_index));
    join_none
    wait_cycles(40);
    fork
      set_control(0, 1);
    join_none
    waited = 0;
    while (granted.size() < set.size() && waited < 600) begin
      @(posedge core_clk);
      waited++;
      if (gnt_valid[0] === 1'b1 && gnt_ready[0] && gnt_data[0][11:10] == 2'd0) begin
        granted.push_back(int'(gnt_data[0][9:0]));
      end
    end
    bank_reports_on = 0;
    wait_streams_idle(1000);
    drain(3000);

    text = "";
    foreach (granted[i]) text = {text, $sformatf(" %0d", granted[i])};
    expected = masked_order(set, pointer, report_index % 2);
    if (granted.size() < set.size()) begin
      bench_error($sformatf("slice 0 granted%0s of %0d, %0d, %0d, %0d after the pointer at %0d",
                            text, set[0], set[1], set[2], set[3], pointer));
    end else if (!turns_allowed(set, granted, pointer)) begin
      bench_error($sformatf("slice 0 order%0s after the pointer at %0d under reports to index %0d breaks the pointer rule",
                            text, pointer, report_index));
    end else begin
      bench_note($sformatf("slice 0 order%0s after the pointer at %0d under reports to index %0d, %0s",
                           text, pointer, report_index,
                           text == expected ? "masked from the first pick" : "with other masks"));
    end
  endtask

  task automatic pointer_turn_rounds();
    pointer_turns(100, '{194, 197, 198, 200}, 8);
    pointer_turns(37, '{11, 12, 15, 19}, 8);
    pointer_turns(64, '{1, 2, 4, 7}, 9);
  endtask

  // A lone report behind a held slot. Slice 0 gets twelve odd destinations
  // and above them twelve even ones and the tested one, so that each pass of
  // the round robin has a run of odd winners, then one of even winners. The
  // report for the tested destination goes in as the even run starts, and
  // its grant at the end of the run comes more than 16 cycles later. With the
  // picks starting in even cycles each even winner holds the next even slot,
  // and the report gets in only through the mask of the following pick. We
  // enable the picks an even and an odd number of core periods after the
  // first exact_turns round, to get both start parities.
  int held_odd[$];
  int held_even[$];

  task automatic wait_grant_of(int dest, int limit, output longint seen);
    int waited;
    waited = 0;
    seen = -1;
    while (seen < 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
      if (gnt_valid[0] === 1'b1 && gnt_ready[0] && int'(gnt_data[0][11:0]) == dest) begin
        seen = cycle_now;
      end
    end
    if (seen < 0) bench_error($sformatf("no grant of destination 0x%03h in %0d cycles", dest, limit));
  endtask

  // A report contends with every report of its slice since the core reset
  // until each of them has aged 4 cycles more than the one after it, so the
  // one-parity rounds before this phase would leave the lone report
  // contended for thousands of cycles. The slice waits with its picks off
  // until the model holds no earlier report against the next one, and the
  // watchdog moves on by the time waited.
  task automatic wait_uncontended(int slice, int limit);
    longint started;
    started = cycle_now;
    while (cycle_now < model.quiet_from(slice) && cycle_now - started < limit) begin
      @(posedge core_clk);
    end
    if (cycle_now < model.quiet_from(slice)) begin
      bench_error($sformatf("reports for slice %0d still contend %0d cycles on", slice, limit));
    end
    watchdog_cycles += cycle_now - started;
    bench_note($sformatf("slice %0d waited %0d cycles for its earlier reports to stop contending",
                         slice, cycle_now - started));
  endtask

  task automatic held_slot_round(int tested, bit odd, int lean);
    longint small_taken;
    longint report_taken;
    longint last_odd;
    longint seen;
    int held_backlog;
    int waited;
    set_control(0, 0);
    wait_cycles(40);
    wait_enable_edge(odd, lean);
    fork
      set_control(0, 1);
    join_none

    // Small backlog while the odd run passes
    wait_grant_of(held_even[$], 400, seen);
    queue_enqueue(tested, 8);
    while (model.backlog_of(tested) == 0) @(posedge core_clk);
    small_taken = cycle_now;

    // The report under test as the even run starts
    wait_grant_of(held_odd[$], 400, last_odd);
    while (cycle_now <= small_taken + REPORT_RULE_CYCLES) @(posedge core_clk);
    held_backlog = model.backlog_of(tested);
    queue_enqueue(tested, 30);
    while (model.backlog_of(tested) <= held_backlog) @(posedge core_clk);
    report_taken = cycle_now;
    wait_grant_of(tested, 400, seen);

    // The phase tests nothing unless the 16-cycle rule judges this grant
    // with the report applied
    @(posedge core_clk);
    if (seen >= 0 && (model.last_grant[tested] <= report_taken ||
                      model.judged_floor[tested] < held_backlog + 30)) begin
      bench_error($sformatf("the 16-cycle rule judged the grant of 0x%03h %0d cycles after the lone report against %0d cells, not %0d",
                            tested, seen - report_taken, model.judged_floor[tested],
                            held_backlog + 30));
    end
    waited = 0;
    while (model.backlog_of(tested) > 0 && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    bench_note($sformatf("held-slot round: report for 0x%03h taken %0d cycles after the last odd grant, first grant %0d cycles after the report",
                         tested, report_taken - last_odd, seen - report_taken));
    if (model.backlog_of(tested) > 0) begin
      bench_error($sformatf("destination 0x%03h kept a backlog of %0d through the held-slot round",
                            tested, model.backlog_of(tested)));
    end
  endtask

  task automatic held_slot_rounds();
    int tested;
    held_odd.delete();
    held_even.delete();
    for (int i = 0; i < 12; i++) held_odd.push_back(make_dest(0, 401 + 2 * i));
    for (int i = 0; i < 12; i++) held_even.push_back(make_dest(0, 448 + 2 * i));
    tested = make_dest(0, 480);
    fabric.manual[tested] = 1;
    set_control(0, 0);
    foreach (held_odd[i]) begin
      fabric.manual[held_odd[i]] = 1;
      queue_enqueue(held_odd[i], 1600);
    end
    foreach (held_even[i]) begin
      fabric.manual[held_even[i]] = 1;
      queue_enqueue(held_even[i], 1600);
    end
    wait_streams_idle(1000);
    wait_uncontended(0, 8000);
    held_slot_round(tested, 0, 0);
    held_slot_round(tested, 1, 1);
    held_slot_round(tested, 1, -1);
    drain(4000);
  endtask

  // Group clears in slice 3's eligibility vector. A pick clears its winner's
  // bit in the winner's own group only; a clear that also hit the same bit of
  // the group below would leave a destination there ineligible with a
  // backlog, and only a report about it would bring it back. We give a
  // backlog to a destination of group 14 (local index 448 + position), to
  // three of group 15 below position and to the one of group 15 at the same
  // position, and send no report for any of them while the picks run. The
  // round robin takes them in index order, so the neighbour 32 above comes
  // four picks after the group-14 destination, once that one's own update is
  // back in the vector.
  task automatic group_clear_round(int position, int windows);
    int lower;
    int upper;
    int set[$];
    int spare[$];
    int cells;
    int granted_before;
    int picks_before;
    int limit;
    int waited;
    string text;
    lower = make_dest(3, 448 + position);
    upper = make_dest(3, 480 + position);
    cells = windows * MAX_WINDOW;
    for (int q = 0; q < position; q++) spare.push_back(q);
    spare.shuffle();
    set.push_back(lower);
    for (int i = 0; i < 3; i++) set.push_back(make_dest(3, 480 + spare[i]));
    set.push_back(upper);

    // Every window must fit under the bound with the ECO revision's 8-cell
    // reserve to spare
    if (model.dests_per_slice < 512) begin
      bench_error($sformatf("group-clear round needs 512 destinations a slice, not %0d",
                            model.dests_per_slice));
      return;
    end
    if (model.bound_value[3] < cells + MAX_WINDOW + 8) begin
      bench_error($sformatf("group-clear round needs a bound of %0d in slice 3, not %0d",
                            cells + MAX_WINDOW + 8, model.bound_value[3]));
      return;
    end

    // Backlogs with the picks off
    set_control(3, 0);
    foreach (set[i]) begin
      fabric.manual[set[i]] = 1;
      fabric.hold_release[set[i]] = 1;
      queue_enqueue(set[i], cells);
    end
    wait_streams_idle(1000);
    wait_cycles(40);

    // Five equal backlogs take 5 x windows picks, so at one pick every two
    // cycles the group-14 destination has its last grant within 10 x windows
    // cycles of the set's first. We allow twice that, and 32 cycles more for
    // the grant path.
    limit = 20 * windows + 32;
    picks_before = model.picks[3];
    granted_before = model.granted[lower];
    waited = 0;
    fork
      set_control(3, 1);
      begin
        while (model.picks[3] == picks_before && waited < 400) begin
          @(posedge core_clk);
          waited++;
        end
        if (model.picks[3] == picks_before) begin
          bench_error("slice 3 granted nothing after its picks were enabled");
        end
        waited = 0;
        while (model.granted[lower] < granted_before + cells && waited < limit) begin
          @(posedge core_clk);
          waited++;
        end
      end
    join
    text = "";
    foreach (set[i]) text = {text, $sformatf(" 0x%03h", set[i])};
    if (model.granted[lower] < granted_before + cells) begin
      bench_error($sformatf("slice 3 granted destination 0x%03h %0d of %0d cells in %0d cycles from the first grant of its set, with no report for it:%0s",
                            lower, model.granted[lower] - granted_before, cells, limit, text));
    end else begin
      bench_note($sformatf("group-clear round of%0s: 0x%03h granted its %0d cells %0d cycles after the first grant, of %0d allowed",
                           text, lower, cells, waited, limit));
    end

    // Reports for the whole set, since the drain reaches only destinations
    // that have had a grant
    foreach (set[i]) begin
      fabric.manual[set[i]] = 0;
      fabric.release_now(set[i]);
      fabric.mark_dirty(set[i]);
    end
    drain(2000);
  endtask

  task automatic group_clear_rounds();
    group_clear_round(3, 2);
    group_clear_round(31, 4);
    group_clear_round(4 + random_below(27), 2 + random_below(3));
  endtask

  task automatic run_corners();
    int dests[$];
    watchdog_cycles = 30000;
    power_on(0);
    setup(512);
    for (int k = 0; k < SLICES; k++) pick_dests(dests, k, 12);
    traffic(dests, 150, 32, 200, 40);
    wait_first_grant(1000);

    // Ring responses behind passing frames, under traffic
    for (int round = 0; round < 3; round++) all_nodes_read(6 + round, 0);

    occupancy_flood(300);
    drop_carries(0);

    // Aborts at every node, then traffic again
    manager_enable = 0;
    ring_aborts();
    set_bound_all(512);
    traffic(dests, 150, 32, 200, 40);
    wait_first_grant(1000);
    occupancy_flood(200);
    drain(4000);
    exact_turn_rounds();

    // Pointer turns and held slots take about 11,000 cycles
    watchdog_cycles = cycle_now + 16000;
    pointer_turn_rounds();
    held_slot_rounds();

    // Group clears take about 1,200 cycles
    watchdog_cycles += 2000;
    group_clear_rounds();
    check_registers();
  endtask
