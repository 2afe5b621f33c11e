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
    check_registers();
  endtask
