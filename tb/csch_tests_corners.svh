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
          ring.send_passing(frame_word(KIND_READ, 6 + random_below(10), 8'(random_word()),
                                       16'(random_word())));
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
    queue_drops(make_dest(random_below(SLICES), random_below(model.dests_per_slice)), 0, way);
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

  task automatic exact_turns(int base, int offsets[4], int report_index, int picks);
    int set[$];
    int granted[$];
    int waited;
    string fits;
    int fitting;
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
    fork
      set_control(0, 1);
    join_none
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
      bench_note($sformatf("slice 0 order of %0d picks of %0d, %0d, %0d, %0d under reports to index %0d fits %0d of 16 starts, first%s",
                           granted.size(), set[0], set[1], set[2], set[3], report_index, fitting,
                           fits));
    end
  endtask

  task automatic exact_turn_rounds();
    set_bound(0, 16'h7FFF);
    exact_turns(0, '{4, 32, 33, 35}, 8, 120);
    exact_turns(294, '{0, 1, 3, 4}, 8, 120);
    exact_turns(294, '{0, 1, 3, 4}, 9, 120);
    exact_turns(0, '{4, 32, 33, 35}, 9, 120);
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
    check_registers();
  endtask
