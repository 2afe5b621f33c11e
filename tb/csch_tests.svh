// Runs of the CSCH testbench, included into csch_tb

  // Waiting
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ports_open(int limit);
    int waited;
    waited = 0;
    while (phase != PHASE_RUN && waited < limit + READY_DEADLINE_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (phase != PHASE_RUN) bench_error("ports did not open after the core reset");
  endtask

  function automatic bit streams_idle();
    return enq_fifo.size() == 0 && !enq_valid && occ_fifo[0].size() == 0 &&
           occ_fifo[1].size() == 0 && !occ_valid[0] && !occ_valid[1];
  endfunction

  task automatic wait_streams_idle(int limit);
    int waited;
    waited = 0;
    while (!streams_idle() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!streams_idle()) bench_error("reports still waiting at the ports");
  endtask

  // Resets
  task automatic power_on(bit shortest);
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.176;
    fork
      begin
        #(shortest ? 8.0 * core_period_ns + 0.021 : 16.0 * core_period_ns + 0.3);
        core_rst_n = 1'b1;
      end
      begin
        #(shortest ? 3.0 * ring_period_ns + 0.033 : 4.0 * ring_period_ns + 1.1);
        ring_rst_n = 1'b1;
      end
    join
    wait_ports_open(100);
  endtask

  // Asserted at a random point of a core cycle, held for the given number of
  // periods plus a few picoseconds
  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    #(core_period_ns * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
    core_rst_n = 1'b0;
    #(real'(cycles) * core_period_ns + 0.013);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(int cycles);
    @(posedge ring_clk);
    #(ring_period_ns * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
    ring_rst_n = 1'b0;
    #(real'(cycles) * ring_period_ns + 0.017);
    ring_rst_n = 1'b1;
  endtask

  // Register access over the ring
  task automatic reg_read(int node, logic [7:0] addr, output logic [15:0] value);
    logic [3:0] kind;
    for (int attempt = 0; attempt < 30; attempt++) begin
      ring.access(node, 1'b0, addr, 16'h0, kind, value);
      if (kind == KIND_READ_DATA) return;
      if (kind != KIND_ABORT) return;
    end
    bench_error($sformatf("read of node %0d address 0x%02h aborted 30 times", node, addr));
  endtask

  task automatic reg_write(int node, logic [7:0] addr, logic [15:0] value,
                           output logic [3:0] kind);
    logic [15:0] unused;
    ring.access(node, 1'b1, addr, value, kind, unused);
  endtask

  task automatic check_register(int node, logic [7:0] addr);
    logic [15:0] value;
    logic [15:0] expected;
    bit known;
    reg_read(node, addr, value);
    model.expected_register(node, addr, expected, known);
    if (known && value !== expected) begin
      bench_error($sformatf("node %0d register 0x%02h reads 0x%04h, expected 0x%04h", node, addr,
                            value, expected));
    end
  endtask

  task automatic set_bound(int slice, int value);
    logic [3:0] kind;
    logic [15:0] readback;
    model.bound_write_started(slice, value);
    reg_write(slice_node(slice), SLICE_BOUND, 16'(value), kind);
    if (kind == KIND_WRITE_DONE) begin
      model.bound_write_ended(slice, cycle_now);
    end else begin
      reg_read(slice_node(slice), SLICE_BOUND, readback);
      model.bound_read_back(slice, readback, cycle_now);
    end
  endtask

  task automatic set_bound_all(int value);
    fork
      set_bound(0, value);
      set_bound(1, value);
      set_bound(2, value);
      set_bound(3, value);
    join
  endtask

  // Steady state begins once every slice's refresh has ended, since a
  // refresh may take pick slots (interface, Throughput)
  task automatic wait_refresh_done(int limit);
    logic [15:0] value;
    longint started;
    started = cycle_now;
    for (int k = 0; k < SLICES; k++) begin
      do begin
        reg_read(slice_node(k), SLICE_STATUS, value);
      end while (value[1] && cycle_now - started < limit);
      if (value[1]) bench_error($sformatf("slice %0d still refreshing %0d cycles on", k, limit));
    end
  endtask

  task automatic set_control(int slice, bit enable);
    logic [3:0] kind;
    model.control_write_started(slice, enable);
    reg_write(slice_node(slice), SLICE_CONTROL, {15'h0, enable}, kind);
    if (kind != KIND_WRITE_DONE) bench_error("CONTROL write aborted with no core reset");
    model.control_write_ended(slice, cycle_now);
  endtask

  task automatic set_drain(int plane, int value);
    logic [3:0] kind;
    logic [15:0] readback;
    model.drain_write_started(plane, value);
    reg_write(NODE_GRANT, GRANT_DRAIN + 8'(plane), 16'hA500 | 16'(value), kind);
    if (kind != KIND_WRITE_DONE) bench_error("DRAIN write aborted with no core reset");
    model.drain_write_ended(plane);
    reg_read(NODE_GRANT, GRANT_DRAIN + 8'(plane), readback);
    if (readback !== 16'(value & 8'hFF)) begin
      bench_error($sformatf("DRAIN[%0d] reads 0x%04h after writing 0x%04h", plane, readback,
                            16'hA500 | 16'(value)));
    end
  endtask

  // DESTS_PER_SLICE is found from the slices' own count of reports to local
  // indices at or above it. Each slice gets 64 of the 256 indices above 767.
  task automatic probe_dests();
    logic [15:0] counts[SLICES];
    int total;
    int dests;
    model.probing = 1;
    for (int k = 0; k < SLICES; k++) begin
      for (int i = 0; i < 64; i++) begin
        int dest;
        dest = make_dest(k, SAFE_INDEX_LIMIT + 64 * k + i);
        case ((k * 64 + i) % 3)
          0: queue_enqueue(dest, 0);
          1: queue_occupancy(0, occupancy_word(dest, 0, 0));
          default: queue_occupancy(1, occupancy_word(dest, 0, 0));
        endcase
      end
    end
    wait_streams_idle(3000);
    wait_cycles(40);
    fork
      reg_read(slice_node(0), SLICE_INVALID_REPORTS, counts[0]);
      reg_read(slice_node(1), SLICE_INVALID_REPORTS, counts[1]);
      reg_read(slice_node(2), SLICE_INVALID_REPORTS, counts[2]);
      reg_read(slice_node(3), SLICE_INVALID_REPORTS, counts[3]);
    join
    total = counts[0] + counts[1] + counts[2] + counts[3];
    dests = INDEX_SPAN - total;
    for (int k = 0; k < SLICES; k++) begin
      int expected;
      expected = 0;
      for (int i = 0; i < 64; i++) if (SAFE_INDEX_LIMIT + 64 * k + i >= dests) expected++;
      if (counts[k] != expected) begin
        bench_error($sformatf("slice %0d counted %0d invalid probe reports, expected %0d for %0d a slice",
                              k, counts[k], expected, dests));
      end
    end
    if (dests < SAFE_INDEX_LIMIT) begin
      bench_error($sformatf("%0d destinations a slice, fewer than %0d", dests, SAFE_INDEX_LIMIT));
    end
    model.probe_resolved(dests);
    bench_note($sformatf("DESTS_PER_SLICE is %0d", dests));
  endtask

  task automatic setup(int bound);
    fork
      probe_dests();
      set_bound_all(bound);
    join
  endtask

  // Traffic
  function automatic void pick_dests(ref int list[$], input int slice, input int count,
                                     input int bank = -1);
    bit taken[INDEX_SPAN];
    int added;
    foreach (taken[i]) taken[i] = 0;
    foreach (list[i]) if (list[i] >> 10 == slice) taken[list[i] & 10'h3FF] = 1;
    added = 0;
    while (added < count) begin
      int index;
      index = random_below(model.dests_per_slice);
      if (bank >= 0) index = (index & ~3) | bank;
      else index = (index & ~3) | (added % 4);
      if (index >= model.dests_per_slice || taken[index]) continue;
      taken[index] = 1;
      list.push_back(make_dest(slice, index));
      added++;
    end
  endfunction

  function automatic void traffic(int dests[$], int low, int cells_min, int cells_max,
                                  int percent);
    manager_dests = dests;
    manager_low = low;
    manager_cells_min = cells_min;
    manager_cells_max = cells_max;
    manager_percent = percent;
    manager_enable = 1;
  endfunction

  task automatic wait_first_grant(int limit);
    int waited;
    longint grants_at_start;
    waited = 0;
    grants_at_start = model.grants_total;
    while (model.grants_total == grants_at_start && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (model.grants_total == grants_at_start) bench_error("no grant after the traffic started");
  endtask

  // Draining: every enqueued cell must be granted, and every granted cell
  // released and reported
  function automatic bit drained();
    return streams_idle() && model.total_backlog() == 0 && fabric.settled() &&
           fabric.planes_empty() && !gnt_valid[0] && !gnt_valid[1];
  endfunction

  task automatic drain(int limit);
    int waited;
    manager_enable = 0;
    ready_mode[0] = READY_ALWAYS;
    ready_mode[1] = READY_ALWAYS;
    occ_gap_percent = 0;
    auto_reports = 1;
    fabric.repeat_percent = 0;
    fabric.stale_percent = 0;
    foreach (fabric.active_list[i]) begin
      int dest;
      dest = fabric.active_list[i];
      fabric.manual[dest] = 0;
      fabric.release_now(dest);
      fabric.mark_dirty(dest);
    end
    waited = 0;
    while (!drained() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!drained()) begin
      int shown;
      shown = 0;
      bench_error($sformatf("traffic did not drain in %0d cycles: backlog %0d, planes %0s, reports %0s",
                            limit, model.total_backlog(),
                            fabric.planes_empty() ? "empty" : "busy",
                            streams_idle() ? "sent" : "waiting"));
      foreach (model.touched_list[i]) begin
        int dest;
        dest = model.touched_list[i];
        if (model.backlog_of(dest) > 0 && shown < 8) begin
          bench_error($sformatf(
              "destination 0x%03h stranded: backlog %0d, granted %0d, released %0d, bound %0d",
              dest, model.backlog_of(dest), model.granted[dest], model.released[dest],
              model.bound_value[dest >> 10]));
          shown++;
        end
      end
    end
    wait_cycles(40);
  endtask

  // Registers after the traffic has drained
  logic [15:0] granted_cells_read[SLICES];
  logic [15:0] slice_cells_read[SLICES];

  task automatic check_node(int node);
    logic [15:0] value;
    if (node == NODE_TOP) begin
      for (int addr = 0; addr < 4; addr++) check_register(node, 8'(addr));
    end else if (node == NODE_GRANT) begin
      for (int addr = 0; addr < 8'h18; addr++) begin
        if (addr >= GRANT_SLICE_CELLS && addr < GRANT_SLICE_CELLS + 4) begin
          reg_read(node, 8'(addr), value);
          slice_cells_read[addr - GRANT_SLICE_CELLS] = value;
          if (value !== 16'(model.slice_cells[addr - GRANT_SLICE_CELLS])) begin
            bench_error($sformatf("SLICE_CELLS[%0d] reads 0x%04h, model 0x%04h",
                                  addr - GRANT_SLICE_CELLS, value,
                                  16'(model.slice_cells[addr - GRANT_SLICE_CELLS])));
          end
        end else begin
          check_register(node, 8'(addr));
        end
      end
      if (model.plane_tracking) begin
        for (int p = 0; p < PLANES; p++) begin
          int load_before;
          model.plane_advance(cycle_now - 3);
          load_before = model.load[p];
          reg_read(node, GRANT_LOAD + 8'(p), value);
          model.plane_advance(cycle_now - 3);
          if (load_before == model.load[p] && value !== 16'(load_before)) begin
            bench_error($sformatf("LOAD[%0d] reads %0d, model %0d", p, value, load_before));
          end
        end
      end
    end else begin
      int slice;
      slice = node - 1;
      for (int attempt = 0; attempt < 40; attempt++) begin
        reg_read(node, SLICE_STATUS, value);
        if (value == 0) break;
        if (value[1] == 0) bench_error($sformatf("slice %0d STATUS reads 0x%04h", slice, value));
        wait_cycles(60);
      end
      for (int addr = 0; addr < 8; addr++) begin
        if (addr == SLICE_GRANTED_CELLS) begin
          reg_read(node, 8'(addr), value);
          granted_cells_read[slice] = value;
          if (value !== 16'(model.slice_cells[slice])) begin
            bench_error($sformatf("slice %0d GRANTED_CELLS reads 0x%04h, model 0x%04h", slice,
                                  value, 16'(model.slice_cells[slice])));
          end
        end else begin
          check_register(node, 8'(addr));
        end
      end
    end
  endtask

  task automatic check_registers();
    fork
      check_node(0);
      check_node(1);
      check_node(2);
      check_node(3);
      check_node(4);
      check_node(5);
    join
    for (int k = 0; k < SLICES; k++) begin
      if (granted_cells_read[k] !== slice_cells_read[k]) begin
        bench_error($sformatf("slice %0d GRANTED_CELLS 0x%04h and SLICE_CELLS 0x%04h disagree", k,
                              granted_cells_read[k], slice_cells_read[k]));
      end
    end
  endtask

  task automatic finish_run();
    $display("NOTE grants %0d, of which %0d checked against the 16-cycle rule; plane checks %0d",
             model.grants_total, model.exact_checks, model.plane_checks);
    $display("NOTE transfers lane 0 %0d lane 1 %0d, core resets %0d, report stalls %0d/%0d/%0d",
             transfers[0], transfers[1], core_resets, port_stalled[0], port_stalled[1],
             port_stalled[2]);
    $display("NOTE ring answers %0d, aborts %0d, busy %0d, passed %0d, lost to ring resets %0d",
             ring.answers, ring.aborts, ring.busy_frames, ring.passed_frames, ring.lost_accesses);
    ring_timing.report();
    $display("NOTE fabric cells %0d, dropped from before a reset %0d", fabric.cells_sent,
             fabric.cells_discarded);
    $display("NOTE hashes of the transfers: enqueue %016h, occupancy %016h, grants %016h",
             port_hash[0], port_hash[1], port_hash[2]);
    $display("FIGURE cycles %0d", cycle_now);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // workload: four busy slices, both lanes always ready
  task automatic run_workload();
    int dests[$];
    int window;
    longint planned_end;
    real rate;
    watchdog_cycles = 10000;
    power_on(0);
    setup(1024);
    for (int k = 0; k < SLICES; k++) pick_dests(dests, k, 48);
    traffic(dests, 256, 192, 448, 100);
    wait_first_grant(1000);
    wait_cycles(500);

    // The window ends where it always has, so the run and its activity for
    // power keep their length, and opens once the refreshes have ended
    planned_end = cycle_now + 3000;
    wait_refresh_done(3000);
    window = int'(planned_end - cycle_now);
    window_start = cycle_now;
    window_end = planned_end;
    wait_cycles(window + 1);
    rate = real'(window_grants) / (real'(window) * core_period_ns);
    $display("FIGURE grant_rate_gps %0.4f", rate);
    bench_note($sformatf("%0d grants in %0d cycles, slots lost on lane 0 %0d and lane 1 %0d",
                         window_grants, window, lane_slots_lost[0], lane_slots_lost[1]));
    if (window_grants * 10000 < 19992 * window) begin
      bench_error($sformatf("%0d grants in %0d cycles, below 1.7 a nanosecond at 1.176 ns",
                            window_grants, window));
    end

    drain(3000);
    check_registers();
  endtask

  // backpressure: stalls on both lanes, a long stall on lane 0, a report flood
  task automatic flood_slice(int slice, int count);
    int dests[$];
    pick_dests(dests, slice, 8);
    for (int i = 0; i < count; i++) begin
      int dest;
      dest = dests[i % dests.size()];
      queue_enqueue(dest, random_range(1, 4));
      queue_occupancy(i % 2, fabric.snapshot(dests[(i + 3) % dests.size()]));
    end
  endtask

  task automatic run_backpressure();
    int dests[$];
    longint exact_before;
    longint stalls_before;
    watchdog_cycles = 14000;
    power_on(0);
    setup(1024);
    for (int k = 0; k < SLICES; k++) pick_dests(dests, k, 32);
    traffic(dests, 256, 128, 384, 80);
    wait_first_grant(1000);
    wait_cycles(200);

    stall_percent = 20;
    occ_gap_percent = 10;
    ready_mode[0] = READY_STALLS;
    ready_mode[1] = READY_STALLS;
    wait_cycles(1200);

    ready_mode[0] = READY_LOW;
    wait_cycles(300);
    stalls_before = port_stalled[0] + port_stalled[1] + port_stalled[2];
    flood_slice(2, 300);
    wait_cycles(700);
    if (port_stalled[0] + port_stalled[1] + port_stalled[2] == stalls_before) begin
      bench_error("the report flood never held off a report port");
    end

    ready_mode[0] = READY_RANDOM;
    wait_cycles(500);

    ready_mode[0] = READY_ALWAYS;
    ready_mode[1] = READY_ALWAYS;
    exact_before = model.exact_checks;
    wait_cycles(400);

    // Under steady traffic every report may be contended, so the rule is
    // looked for until the drain has ended
    drain(3000);
    if (model.exact_checks == exact_before) begin
      bench_error("no grant was checked against the 16-cycle rule after the stalls");
    end
    check_registers();

    // The lane backlog case, from a core reset as when it runs alone
    fork
      core_reset_pulse(8);
      ring_reset_pulse(3);
    join
    wait_ports_open(100);
    setup(1024);
    lane_backlog_phase();
    drain(3000);
    check_registers();
  endtask

  // lane_backlog: the case of destination 0x0c3 in the planes phase of the
  // ECO revision's combined run at seed 1, replayed from a drained block.
  // Sixteen destinations of slice 0 and four of slice 1 keep lane 0 busy;
  // 0x0c3 takes a grant of 64 cells with 17 cells left; lane 0 is held not
  // ready for 200 cycles from the next cycle, with the queue manager quiet;
  // and reports come at the trace's offsets from that grant, 78 cells after
  // 67 cycles and 147 cells after 196. The pick of 17 cells made in the
  // stall, before the first report, waits in the lane's queues and leaves
  // after the lane has been ready for 16 cycles or more.
  task automatic lane_backlog_phase();
    int busy[$];
    int tested;
    longint checks_before;
    longint grant_cycle;
    longint unsigned saved_state;
    watchdog_cycles = cycle_now + 8000;
    saved_state = random_state;
    random_restart(1);
    tested = make_dest(0, 12'h0c3);
    pick_dests(busy, 0, 16);
    pick_dests(busy, 1, 4);
    foreach (busy[i]) if (busy[i] == tested) busy.delete(i);
    traffic(busy, 128, 64, 256, 80);
    wait_first_grant(1000);
    wait_cycles(300);
    queue_enqueue(tested, 81);
    while (model.granted[tested] < 64) @(posedge core_clk);
    grant_cycle = cycle_now;
    ready_mode[0] = READY_LOW;
    manager_enable = 0;
    checks_before = model.exact_checks;
    while (cycle_now < grant_cycle + 67) @(posedge core_clk);
    queue_enqueue(tested, 78);
    while (cycle_now < grant_cycle + 196) @(posedge core_clk);
    queue_enqueue(tested, 147);
    while (cycle_now < grant_cycle + 201) @(posedge core_clk);
    ready_mode[0] = READY_ALWAYS;
    wait_cycles(400);
    bench_note($sformatf("lane backlog: destination 0x%03h granted %0d cells; %0d grants checked against the 16-cycle rule since its grant of 64",
                         tested, model.granted[tested], model.exact_checks - checks_before));
    random_state = saved_state;
  endtask

  task automatic run_lane_backlog();
    watchdog_cycles = 2000;
    power_on(0);
    setup(1024);
    lane_backlog_phase();
    drain(3000);
    check_registers();
  endtask

  // release: a destination filled to its bound gets going again on reports
  // that show only a release
  task automatic release_round(int variant, int dest, int round);
    int filled;
    int waited;
    logic [47:0] arrival_report;
    logic [47:0] release_report;
    int arrival_stream;
    filled = 128 * (round + 1);

    waited = 0;
    while (model.granted[dest] < filled && waited < 600) begin
      @(posedge core_clk);
      waited++;
    end
    waited = 0;
    while (fabric.arrived[dest] < filled && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (model.granted[dest] != filled || fabric.arrived[dest] != filled) begin
      bench_error($sformatf("release run: destination 0x%03h granted %0d, arrived %0d, expected %0d",
                            dest, model.granted[dest], fabric.arrived[dest], filled));
      return;
    end

    arrival_report = fabric.snapshot(dest);
    arrival_stream = variant % 2;
    queue_occupancy(arrival_stream, arrival_report);
    wait_cycles(60);
    if (model.granted[dest] != filled) begin
      bench_error($sformatf("destination 0x%03h granted past its bound before any release", dest));
    end

    fabric.release_now(dest);
    release_report = fabric.snapshot(dest);
    case (variant)
      0: queue_occupancy(1, release_report);
      1: queue_occupancy(0, release_report);
      2: begin
        queue_occupancy(0, release_report);
        queue_occupancy(1, release_report);
      end
      3: begin
        queue_occupancy(0, release_report);
        wait_cycles(3);
        queue_occupancy(1, arrival_report);
      end
      default: begin
        queue_occupancy(0, release_report);
        wait_cycles(2);
        queue_occupancy(1, occupancy_word(dest, filled, filled - 64));
      end
    endcase

    waited = 0;
    while (model.granted[dest] == filled && waited < 300) begin
      @(posedge core_clk);
      waited++;
    end
    if (model.granted[dest] == filled) begin
      bench_error($sformatf("destination 0x%03h not granted again after a report of releases only (variant %0d)",
                            dest, variant));
    end
    fabric.hold_release[dest] = 1;
  endtask

  task automatic release_destination(int variant, int dest);
    fabric.manual[dest] = 1;
    fabric.hold_release[dest] = 1;
    queue_enqueue(dest, 1000);
    for (int round = 0; round < 3; round++) release_round(variant, dest, round);
  endtask

  // A destination held at its bound is granted exactly what each small
  // release frees, so every low bit of the released count matters.
  task automatic partial_releases(int dest, int bound);
    int released;
    int waited;
    fabric.manual[dest] = 1;
    fabric.hold_release[dest] = 1;
    queue_enqueue(dest, bound + 200);
    waited = 0;
    while ((model.granted[dest] < bound || fabric.arrived[dest] < bound) && waited < 1500) begin
      @(posedge core_clk);
      waited++;
    end
    if (model.granted[dest] != bound) begin
      bench_error($sformatf("destination 0x%03h granted %0d before any release, bound %0d", dest,
                            model.granted[dest], bound));
      return;
    end

    released = 0;
    for (int step = 0; step < 12; step++) begin
      released += random_range(1, 7);
      queue_occupancy(step % 2, occupancy_word(dest, fabric.arrived[dest], released));
      waited = 0;
      while (model.granted[dest] < bound + released && waited < 600) begin
        @(posedge core_clk);
        waited++;
      end
      wait_cycles(20);
      if (model.granted[dest] != bound + released) begin
        bench_error($sformatf("destination 0x%03h granted %0d after %0d cells released, bound %0d",
                              dest, model.granted[dest], released, bound));
        return;
      end
    end
  endtask

  task automatic run_release();
    int background[$];
    int partial[$];
    int targets[5];
    watchdog_cycles = 12000;
    power_on(0);
    setup(512);
    set_bound(1, 128);
    pick_dests(background, 0, 16);
    pick_dests(background, 2, 16);
    pick_dests(background, 3, 16);
    traffic(background, 200, 64, 256, 50);
    for (int v = 0; v < 5; v++) targets[v] = make_dest(1, 101 * (v + 1));
    partial = background;
    pick_dests(partial, 0, 1);
    pick_dests(partial, 2, 1);
    pick_dests(partial, 3, 1);

    fork
      release_destination(0, targets[0]);
      release_destination(1, targets[1]);
      release_destination(2, targets[2]);
      release_destination(3, targets[3]);
      release_destination(4, targets[4]);
      partial_releases(partial[$ - 2], 512);
      partial_releases(partial[$ - 1], 512);
      partial_releases(partial[$], 512);
    join

    drain(3000);
    check_registers();
  endtask

  // hot_bank: every destination of slice 1 in bank 0, with a steady stream of
  // reports to that bank, then round robin under the bank mask
  int hot[$];
  int hot_next = 0;

  task automatic hot_stream(int cycles, int spacing);
    for (int c = 0; c < cycles; c += spacing) begin
      int dest;
      dest = hot[hot_next % hot.size()];
      hot_next++;
      if (hot_next % 2 == 0) begin
        if (model.backlog_of(dest) + manager_outstanding[dest] < 500) begin
          queue_enqueue(dest, random_range(300, 500));
        end else begin
          queue_enqueue(dest, 0);
        end
      end else begin
        queue_occupancy(hot_next % 4 == 1 ? 0 : 1, fabric.snapshot(dest));
      end
      wait_cycles(spacing);
    end
  endtask

  task automatic run_hot_bank();
    int background[$];
    longint hot_grants;
    longint exact_before;
    longint other_before[SLICES];
    watchdog_cycles = 40000;
    power_on(0);
    setup(1024);
    set_bound(1, 2048);
    pick_dests(hot, 1, 48, 0);
    model.starvation_slices[1] = 1;
    foreach (hot[i]) fabric.manual[hot[i]] = 1;
    pick_dests(background, 0, 24);
    pick_dests(background, 2, 24);
    pick_dests(background, 3, 24);
    foreach (hot[i]) queue_enqueue(hot[i], 1000);
    traffic(background, 200, 64, 256, 40);
    wait_first_grant(1000);

    exact_before = model.exact_by_slice[1];
    hot_grants = model.picks[1];
    hot_stream(1600, 10);
    if (model.picks[1] - hot_grants < 300) begin
      bench_error($sformatf("slice 1 granted %0d times in 1,600 cycles of bank-0 reports",
                            model.picks[1] - hot_grants));
    end

    // Flood: every port busy, half of it for the hot bank
    foreach (other_before[k]) other_before[k] = slice_enqueues[k];
    for (int p = 0; p < 3; p++) port_wait_max[p] = 0;
    hot_grants = model.picks[1];
    for (int i = 0; i < 500; i++) begin
      int dest;
      dest = hot[random_below(hot.size())];
      if (enq_fifo.size() < 4) begin
        if (i % 2 == 0) queue_enqueue(dest, 8);
        else queue_enqueue(background[random_below(background.size())], 8);
      end
      for (int s = 0; s < 2; s++) begin
        if (occ_fifo[s].size() < 4) queue_occupancy(s, fabric.snapshot(hot[random_below(hot.size())]));
      end
      wait_cycles(1);
    end
    // The hazard is a report port held off for good, so the check is for
    // progress: every slice keeps taking reports and no report waits long.
    bench_note($sformatf("longest report waits in the flood: %0d, %0d and %0d cycles",
                         port_wait_max[0], port_wait_max[1], port_wait_max[2]));
    for (int p = 0; p < 3; p++) begin
      if (port_wait_max[p] > 200) begin
        bench_error($sformatf("%s held a report for %0d cycles during the hot-bank flood",
                              port_name(p), port_wait_max[p]));
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      if (k != 1 && slice_enqueues[k] == other_before[k]) begin
        bench_error($sformatf("slice %0d took no enqueue report during the hot-bank flood", k));
      end
    end
    if (model.picks[1] - hot_grants < 50) begin
      bench_error($sformatf("slice 1 granted %0d times during the hot-bank flood",
                            model.picks[1] - hot_grants));
    end

    wait_streams_idle(2000);
    hot_stream(800, 10);
    if (model.exact_by_slice[1] == exact_before) begin
      bench_error("no grant of the hot bank was checked against the 16-cycle rule");
    end

    drain(4000);
    masked_turns(0);
    drain(4000);
    masked_turns(294);
    drain(4000);
    masked_turns(678);
    drain(4000);
    check_registers();
  endtask

  // Turns under the bank mask. Local indices base, base + 1, base + 3 and
  // base + 4 of slice 1 never run dry, and enqueue reports of 0 cells to
  // index 8 wait for bank 0 at every pick they can, so masked and open picks
  // alternate. Bases in different groups of 32 exercise each group's search.
  int turn_set[$];
  bit bank_reports_on = 0;

  // Started by a fork at a clock edge. Its first report is queued after
  // that edge's port drivers (the two #0, one more than theirs), as Verilator
  // ran a newly forked process before the order was fixed, and from then on
  // it wakes with the other test processes, ahead of the drivers.
  task automatic bank_reports(int dest);
    #0;
    #0;
    while (bank_reports_on) begin
      if (enq_fifo.size() < 2) queue_enqueue(dest, 0);
      @(posedge core_clk);
    end
  endtask

  // Picks start every other cycle from the CONTROL write that enables them,
  // so each round's write is sent an even or odd number of core periods after
  // the first one. An inexact offset can slip one core edge in the node's
  // synchronizer, so the two odd rounds lean to opposite sides of the whole
  // period and at least one of them flips the parity.
  realtime first_enable_time;

  task automatic wait_enable_edge(bit odd, int lean);
    realtime next_edge;
    real best;
    int best_edge;
    @(negedge ring_clk);
    next_edge = $realtime + ring_period_ns / 2.0;
    best = 1.0;
    best_edge = -1;
    for (int i = 0; i < 200; i++) begin
      real periods;
      real whole;
      real offset;
      real distance;
      periods = (next_edge + real'(i) * ring_period_ns - first_enable_time) / core_period_ns;
      if (odd) whole = 2.0 * $floor((periods - 1.0) / 2.0 + 0.5) + 1.0;
      else whole = 2.0 * $floor(periods / 2.0 + 0.5);
      offset = periods - whole;
      distance = offset < 0.0 ? -offset : offset;
      if ((lean > 0 && offset <= 0.0) || (lean < 0 && offset >= 0.0)) continue;
      if (distance < best) begin
        best = distance;
        best_edge = i;
      end
    end
    if (best_edge < 0 || best > 0.1) begin
      bench_error($sformatf("no ring edge within 0.1 core periods of the planned enable (%0.3f)",
                            best));
      best_edge = 0;
    end
    repeat (best_edge) @(negedge ring_clk);
  endtask

  task automatic turn_round(int round, int picks, bit odd, int lean);
    int waited;
    longint planned;
    string text;
    set_control(1, 0);
    wait_cycles(40);
    model.track_turns(1, turn_set);
    if (round > 0) wait_enable_edge(odd, lean);
    planned = ring.edge_count + 1;
    set_control(1, 1);
    if (round == 0) first_enable_time = ring.sent_time[slice_node(1)];
    else if (ring.sent_edge[slice_node(1)] != planned) begin
      bench_error($sformatf("CONTROL enable sent at ring edge %0d, planned for %0d",
                            ring.sent_edge[slice_node(1)], planned));
    end

    waited = 0;
    while (model.turn_picks[1] < picks && waited < 4 * picks + 400) begin
      @(posedge core_clk);
      waited++;
    end
    model.turn_tracking[1] = 0;
    if (model.turn_picks[1] < picks) begin
      bench_error($sformatf("slice 1 granted %0d of %0d picks under the bank mask",
                            model.turn_picks[1], picks));
    end
    text = "";
    foreach (turn_set[i]) text = {text, $sformatf(" %0d", model.turn_longest[1][i])};
    bench_note($sformatf("masked round %0d, enabled %0.2f core periods after the first: %0d picks, longest waits%s",
                         round, (ring.sent_time[slice_node(1)] - first_enable_time) / core_period_ns,
                         model.turn_picks[1], text));
  endtask

  task automatic masked_turns(int base);
    turn_set = '{make_dest(1, base), make_dest(1, base + 1), make_dest(1, base + 3),
                 make_dest(1, base + 4)};
    set_control(1, 0);
    set_bound(1, 16'h7FFF);
    foreach (turn_set[i]) begin
      fabric.manual[turn_set[i]] = 1;
      queue_enqueue(turn_set[i], 16000);
    end
    wait_streams_idle(1000);

    bank_reports_on = 1;
    fork
      bank_reports(make_dest(1, 8));
    join_none
    turn_round(0, 150, 0, 0);
    turn_round(1, 150, 1, 1);
    turn_round(2, 150, 0, 0);
    turn_round(3, 150, 1, -1);
    bank_reports_on = 0;
    wait_streams_idle(1000);
  endtask

  // bound: backlog under a bound of 0, then a raise, then changes under traffic
  task automatic run_bound();
    int dests[$];
    logic [15:0] value;
    longint written;
    bit refresh_seen;
    bit all_granted;
    int waited;
    watchdog_cycles = 26000;
    power_on(0);
    probe_dests();
    for (int k = 0; k < SLICES; k++) pick_dests(dests, k, 12);
    foreach (dests[i]) queue_enqueue(dests[i], 300);
    wait_cycles(400);
    if (model.grants_total != 0) bench_error("grants with a bound of 0");

    set_bound_all(256);
    written = cycle_now;
    refresh_seen = 0;
    for (int attempt = 0; attempt < 30; attempt++) begin
      reg_read(slice_node(0), SLICE_STATUS, value);
      if (value[1]) refresh_seen = 1;
      else break;
    end
    if (value[1]) bench_error("STATUS.REFRESH still set long after the BOUND write");
    else if (cycle_now - written > 1100 + 200) begin
      bench_error($sformatf("refresh seen to end %0d cycles after the BOUND write",
                            cycle_now - written));
    end
    if (!refresh_seen) bench_note("STATUS.REFRESH was not caught set");

    waited = 0;
    all_granted = 0;
    while (!all_granted && waited < 1300) begin
      all_granted = 1;
      foreach (dests[i]) if (model.granted[dests[i]] == 0) all_granted = 0;
      @(posedge core_clk);
      waited++;
    end
    foreach (dests[i]) begin
      if (model.granted[dests[i]] == 0) begin
        bench_error($sformatf("destination 0x%03h not granted after the bound was raised",
                              dests[i]));
      end
    end

    traffic(dests, 300, 64, 300, 60);
    wait_cycles(600);
    fork
      set_bound(0, 48);
      set_bound(2, 64);
    join
    wait_cycles(800);
    fork
      set_bound(0, 512);
      set_bound(2, 160);
      set_bound(1, 16'hFFFF);
    join
    reg_read(slice_node(1), SLICE_BOUND, value);
    if (value !== 16'h7FFF) bench_error($sformatf("BOUND reads 0x%04h after writing 0xFFFF", value));
    wait_cycles(600);

    for (int k = 0; k < SLICES; k++) pause_slice(3 - k);
    drain(3000);

    rotation();
    report_bursts();
    drain(3000);
    check_registers();

    // The refresh under a busy bank, each case from both resets as when it runs alone
    fork
      core_reset_pulse(8);
      ring_reset_pulse(3);
    join
    wait_ports_open(100);
    refresh_busy_reports_phase();
    fork
      core_reset_pulse(8);
      ring_reset_pulse(3);
    join
    wait_ports_open(100);
    refresh_busy_picks_phase();
  endtask

  // One slice disabled under traffic
  task automatic pause_slice(int slice);
    logic [15:0] value;
    longint picks_before[SLICES];
    set_control(slice, 0);
    wait_cycles(100);
    foreach (picks_before[k]) picks_before[k] = model.picks[k];
    wait_cycles(250);
    reg_read(slice_node(slice), SLICE_CONTROL, value);
    if (value !== 16'h0000) begin
      bench_error($sformatf("slice %0d CONTROL reads 0x%04h after writing 0", slice, value));
    end
    for (int k = 0; k < SLICES; k++) begin
      if (k != slice && model.picks[k] == picks_before[k]) begin
        bench_error($sformatf("slice %0d stopped granting while slice %0d was disabled", k, slice));
      end
    end
    set_control(slice, 1);
    picks_before[slice] = model.picks[slice];
    wait_cycles(200);
    if (model.picks[slice] == picks_before[slice]) begin
      bench_error($sformatf("slice %0d did not grant again after CONTROL was set", slice));
    end
  endtask

  // Picks alone: every slice holds a fixed set of destinations in all four
  // banks and no report competes for the slots. Some backlogs are exact
  // multiples of 64, so their last window leaves them empty.
  int rotating[SLICES][$];

  task automatic rotation();
    longint checks_before;
    set_bound_all(16'h7FFF);
    fork
      set_control(0, 0);
      set_control(1, 0);
      set_control(2, 0);
      set_control(3, 0);
    join
    for (int k = 0; k < SLICES; k++) begin
      int chosen[$];
      pick_dests(chosen, k, 24);
      rotating[k] = chosen;
      foreach (rotating[k][i]) begin
        fabric.manual[rotating[k][i]] = 1;
        queue_enqueue(rotating[k][i], i < 16 ? 64 * 40 : 64 * (3 + i % 6));
      end
    end
    wait_streams_idle(2000);
    wait_cycles(40);

    wait_refresh_done(3000);
    for (int k = 0; k < SLICES; k++) model.track_order(k, rotating[k]);
    checks_before = model.order_checks;
    fork
      set_control(0, 1);
      set_control(1, 1);
      set_control(2, 1);
      set_control(3, 1);
    join
    wait_cycles(80);

    // Steady state, no slot lost
    lane_slots_lost[0] = 0;
    lane_slots_lost[1] = 0;
    window_start = cycle_now;
    window_end = cycle_now + 500;
    wait_cycles(501);
    window_start = -1;
    for (int l = 0; l < 2; l++) begin
      if (lane_slots_lost[l] != 0) begin
        bench_error($sformatf("lane %0d lost %0d of 500 slots with every slice picking", l,
                              lane_slots_lost[l]));
      end
    end
    foreach (model.order_tracking[k]) model.order_tracking[k] = 0;
    bench_note($sformatf("%0d picks checked against the round-robin order",
                         model.order_checks - checks_before));
    if (model.order_checks - checks_before < 1000) bench_error("too few picks in round-robin order");
  endtask

  // Bursts of enqueue reports to one bank of one slice fill its queue, so
  // several wait in the input stage at once. Each burst must reach the slice
  // with no later report behind it to push it along.
  task automatic report_bursts();
    for (int k = 0; k < SLICES; k++) begin
      for (int bank = 0; bank < 4; bank++) begin
        int length;
        length = 6 + 4 * bank + random_below(4);
        for (int i = 0; i < length; i++) queue_enqueue(rotating[k][bank + 4 * random_below(6)], 0);
        wait_streams_idle(1000);
        wait_cycles(30);
        check_register(slice_node(k), SLICE_ENQ_REPORTS);
      end
    end
  endtask

  // Refresh under a busy bank. A BOUND write must make eligible the
  // destinations whose backlog came while the bound was too low, even while
  // reports (refresh_busy_reports) or picks (refresh_busy_picks) keep their
  // bank busy. Both phases start the generator again from the run's seed
  // after their setup, so they draw the same numbers alone and in bound.

  // The refresh ends within 3,200 cycles of the write, and 400 cover the round robin after it
  localparam int REFRESH_GRANT_CYCLES = 3600;
  localparam int REFRESH_BUSY_CYCLES = 2 * REFRESH_GRANT_CYCLES;

  // Raises BOUND and holds each destination to a grant within
  // REFRESH_GRANT_CYCLES of the write done, while the caller keeps the bank busy
  task automatic refresh_raise(int slice, int value, int dests[$], string load,
                               output longint answered);
    int start_granted[$];
    longint first[$];
    int missing;
    int old_bound;
    longint earliest;
    longint latest;
    old_bound = model.bound_value[slice];
    foreach (dests[i]) begin
      start_granted.push_back(model.granted[dests[i]]);
      first.push_back(-1);
    end
    set_bound(slice, value);
    answered = cycle_now;

    missing = dests.size();
    while (missing > 0 && cycle_now < answered + REFRESH_GRANT_CYCLES) begin
      @(posedge core_clk);
      foreach (dests[i]) begin
        if (first[i] < 0 && model.granted[dests[i]] != start_granted[i]) begin
          first[i] = model.last_grant[dests[i]];
          missing--;
        end
      end
    end
    foreach (dests[i]) begin
      if (first[i] < 0) begin
        bench_error($sformatf(
            "destination 0x%03h not granted within %0d cycles of the BOUND write done at cycle %0d (bound %0d to %0d, %s)",
            dests[i], REFRESH_GRANT_CYCLES, answered, old_bound, value, load));
      end
    end

    earliest = -1;
    latest = -1;
    foreach (first[i]) begin
      if (first[i] >= 0 && (earliest < 0 || first[i] < earliest)) earliest = first[i];
      if (first[i] > latest) latest = first[i];
    end
    if (missing < dests.size()) begin
      bench_note($sformatf("slice %0d BOUND %0d written under %s: %0d of %0d destinations granted, the first %0d and the last %0d cycles after the write done",
                           slice, value, load, dests.size() - missing, dests.size(),
                           earliest - answered, latest - answered));
    end
  endtask

  // refresh_busy_reports: slice 0 keeps its reset bound of 0 while eight
  // destinations of bank 3 take 500 cells each. From 300 cycles later every
  // report port is offered a report in each cycle that it has none waiting,
  // 0 cells or no change to 40 other destinations of the bank, and 200
  // cycles into that stream BOUND is written 1,000.
  bit refresh_stream_on = 0;

  // Forked at a clock edge and ordered as bank_reports is. It draws nothing.
  task automatic refresh_stream(int dests[$]);
    int next;
    #0;
    #0;
    next = 0;
    while (refresh_stream_on) begin
      if (enq_fifo.size() == 0) begin
        queue_enqueue(dests[next % dests.size()], 0);
        next++;
      end
      for (int s = 0; s < 2; s++) begin
        if (occ_fifo[s].size() == 0) begin
          queue_occupancy(s, occupancy_word(dests[next % dests.size()], 0, 0));
          next++;
        end
      end
      @(posedge core_clk);
    end
  endtask

  task automatic refresh_busy_reports_phase();
    int chosen[$];
    int targets[$];
    int others[$];
    longint taken_before[3];
    longint answered;
    longint unsigned saved_state;
    watchdog_cycles = cycle_now + REFRESH_BUSY_CYCLES + 8000;
    fork
      probe_dests();
      set_bound(1, 1024);
      set_bound(2, 1024);
      set_bound(3, 1024);
    join

    saved_state = random_state;
    random_restart(seed);
    chosen.push_back(first_enqueue_dest);
    pick_dests(chosen, 0, 48, 3);
    void'(chosen.pop_front());
    targets = chosen[0:7];
    others = chosen[8:47];
    foreach (targets[i]) queue_enqueue(targets[i], 500);
    wait_streams_idle(1000);
    wait_cycles(300);

    refresh_stream_on = 1;
    fork
      refresh_stream(others);
    join_none
    wait_cycles(200);
    foreach (taken_before[p]) taken_before[p] = port_accepted[p];
    refresh_raise(0, 1000, targets, "reports waiting for bank 3", answered);
    while (cycle_now < answered + REFRESH_BUSY_CYCLES) @(posedge core_clk);

    // The stream must have kept every port busy
    bench_note($sformatf("reports taken from the BOUND write to %0d cycles after it: %0d, %0d and %0d",
                         REFRESH_BUSY_CYCLES, port_accepted[0] - taken_before[0],
                         port_accepted[1] - taken_before[1], port_accepted[2] - taken_before[2]));
    for (int p = 0; p < 3; p++) begin
      if (port_accepted[p] - taken_before[p] < REFRESH_BUSY_CYCLES / 10) begin
        bench_error($sformatf("%s took %0d reports in the %0d cycles after the BOUND write",
                              port_name(p), port_accepted[p] - taken_before[p],
                              REFRESH_BUSY_CYCLES));
      end
    end
    refresh_stream_on = 0;
    wait_streams_idle(1000);
    random_state = saved_state;
    drain(3000);
    check_registers();
  endtask

  task automatic run_refresh_busy_reports();
    watchdog_cycles = 2000;
    power_on(0);
    refresh_busy_reports_phase();
  endtask

  // refresh_busy_picks: on a slice and bank drawn from the seed, eight
  // destinations stop at a bound of 600 to 1,200 with 200 to 800 cells left
  // and none released. Six more of the bank take 4,000 cells each, which the
  // queue manager tops up, and fabric receive reports their cells as they
  // arrive and are released, so they stay eligible and the slice picks them
  // all the time. BOUND is then raised to 3,000 to 8,000 while the six go on.
  // Their backlog is kept small only to keep the drain short.
  task automatic refresh_busy_picks_phase();
    int chosen[$];
    int targets[$];
    int busy[$];
    int cells[$];
    int slice;
    int bank;
    int low_bound;
    int high_bound;
    int waited;
    int quiet;
    longint picks_before;
    longint answered;
    longint unsigned saved_state;
    watchdog_cycles = cycle_now + REFRESH_BUSY_CYCLES + 12000;
    setup(1024);

    saved_state = random_state;
    random_restart(seed);
    slice = random_below(SLICES);
    bank = random_below(4);
    low_bound = random_range(600, 1200);
    high_bound = random_range(3000, 8000);
    chosen.push_back(first_enqueue_dest);
    pick_dests(chosen, slice, 14, bank);
    void'(chosen.pop_front());
    targets = chosen[0:7];
    busy = chosen[8:13];
    foreach (targets[i]) cells.push_back(random_range(low_bound + 200, low_bound + 800));
    set_bound(slice, low_bound);

    // Eight destinations stopped by the bound with a backlog left. The
    // ECO revision's throttle stops them up to 72 cells short of it.
    foreach (targets[i]) begin
      fabric.manual[targets[i]] = 1;
      fabric.hold_release[targets[i]] = 1;
      queue_enqueue(targets[i], cells[i]);
    end
    waited = 0;
    quiet = 0;
    while (quiet < 200 && waited < 3000) begin
      int granted_total;
      granted_total = 0;
      foreach (targets[i]) granted_total += model.granted[targets[i]];
      @(posedge core_clk);
      waited++;
      foreach (targets[i]) granted_total -= model.granted[targets[i]];
      quiet = granted_total == 0 ? quiet + 1 : 0;
    end
    foreach (targets[i]) begin
      if (quiet < 200 || model.granted[targets[i]] == 0 || model.backlog_of(targets[i]) == 0) begin
        bench_error($sformatf("destination 0x%03h granted %0d of %0d cells at bound %0d, not stopped with a backlog left",
                              targets[i], model.granted[targets[i]], cells[i], low_bound));
      end
    end

    // Six busy destinations of the same bank
    foreach (busy[i]) queue_enqueue(busy[i], 4000);
    traffic(busy, 3000, 1000, 2000, 100);
    wait_first_grant(1000);
    wait_cycles(500);

    picks_before = model.picks[slice];
    refresh_raise(slice, high_bound, targets,
                  $sformatf("six destinations of bank %0d picked", bank), answered);
    while (cycle_now < answered + REFRESH_BUSY_CYCLES) @(posedge core_clk);

    // The six must have kept the slice picking
    bench_note($sformatf("slice %0d picked %0d times from the BOUND write to %0d cycles after it",
                         slice, model.picks[slice] - picks_before, REFRESH_BUSY_CYCLES));
    if (model.picks[slice] - picks_before < REFRESH_BUSY_CYCLES / 12) begin
      bench_error($sformatf("slice %0d picked %0d times in the %0d cycles after the BOUND write",
                            slice, model.picks[slice] - picks_before, REFRESH_BUSY_CYCLES));
    end
    random_state = saved_state;
    drain(6000);
    check_registers();
  endtask

  task automatic run_refresh_busy_picks();
    watchdog_cycles = 2000;
    power_on(0);
    refresh_busy_picks_phase();
  endtask

  // invalid: reports with reserved bits set or an invalid local index
  task automatic run_invalid();
    int dests[$];
    watchdog_cycles = 16000;
    power_on(0);
    setup(256);
    fork
      set_bound(0, 96);
      set_bound(1, 96);
    join
    for (int k = 0; k < SLICES; k++) pick_dests(dests, k, 16);
    traffic(dests, 200, 64, 256, 50);
    wait_first_grant(1000);
    if (model.dests_per_slice == INDEX_SPAN) begin
      bench_note("every local index is valid, so only reserved fields are tested");
    end

    for (int i = 0; i < 250; i++) begin
      int dest;
      int slice;
      int kind;
      dest = dests[random_below(dests.size())];
      slice = random_below(SLICES);
      kind = i % 5;
      if (model.dests_per_slice == INDEX_SPAN && (kind == 1 || kind == 3)) kind = 0;
      case (kind)
        0: queue_enqueue(dest, 500, random_range(1, 12'hFFF));
        1: queue_enqueue(make_dest(slice, random_range(model.dests_per_slice, INDEX_SPAN - 1)),
                         500);
        2: begin
          queue_occupancy(0, occupancy_word(dest, fabric.arrived[dest] + 4000,
                                            fabric.released[dest] + 4000, random_range(1, 15)));
          queue_occupancy(1, occupancy_word(dest, fabric.arrived[dest] + 3000,
                                            fabric.released[dest] + 3000, random_range(1, 15)));
        end
        3: begin
          int index;
          int arrived;
          int released;
          released = random_word();
          arrived = random_word();
          index = random_range(model.dests_per_slice, INDEX_SPAN - 1);
          queue_occupancy(i % 2, occupancy_word(make_dest(slice, index), arrived, released));
        end
        default: queue_enqueue(make_dest(slice, model.dests_per_slice - 1), 50);
      endcase
      wait_cycles(6);
    end

    drop_burst(random_range(300, 480));
    drop_burst(9'h1FE + random_below(2));
    drain(3000);
    check_registers();
  endtask

  // Occupancy drops on stream 0 (way 0), stream 1 (way 1), both (way 2) or neither
  // Numbers are drawn one statement each, since a simulator may evaluate a
  // call's arguments in any order. They are drawn last argument first, the
  // order in which Verilator evaluated these calls before.
  function automatic void queue_drops(int dest, bit enqueue, int way);
    int cells;
    int reserved;
    int arrived;
    int released;
    if (enqueue) begin
      reserved = random_range(1, 12'hFFF);
      cells = random_range(0, 600);
      queue_enqueue(dest, cells, reserved);
    end
    for (int stream = 0; stream < 2; stream++) begin
      if (way == stream || way == 2) begin
        reserved = random_range(1, 15);
        released = random_word();
        arrived = random_word();
        queue_occupancy(stream, occupancy_word(dest, arrived, released, reserved));
      end
    end
  endfunction

  // Background reports may keep flowing; only the queued ones must be taken
  task automatic wait_queued(int limit);
    int waited;
    waited = 0;
    while ((enq_fifo.size() > 0 || occ_fifo[0].size() > 0 || occ_fifo[1].size() > 0) &&
           waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) bench_error("queued reports not taken");
    wait_cycles(8);
  endtask

  // Drops until both counts reach the target. The last few go one at a time
  // with idle cycles around them, because the drop counter prepares its carry
  // into the upper byte a cycle ahead.
  task automatic drop_burst(int target);
    int enqueue_missing;
    int occupancy_missing;
    wait_queued(2000);
    enqueue_missing = target - model.enqueue_dropped;
    occupancy_missing = target - model.occupancy_dropped;
    while (enqueue_missing > 0 || occupancy_missing > 0) begin
      int way;
      int slice;
      int index;
      bit last;
      last = enqueue_missing <= 4 && occupancy_missing <= 4;
      if (occupancy_missing <= 0) way = 3;
      else if (occupancy_missing == 1) way = random_below(2);
      else way = random_below(3);
      index = random_below(model.dests_per_slice);
      slice = random_below(SLICES);
      queue_drops(make_dest(slice, index), enqueue_missing > 0, way);
      if (enqueue_missing > 0) enqueue_missing--;
      if (way == 0 || way == 1) occupancy_missing--;
      if (way == 2) occupancy_missing -= 2;
      if (last) wait_queued(200);
      else wait_cycles(random_range(1, 3));
    end
    wait_queued(2000);
    fork
      check_register(NODE_TOP, TOP_ENQ_DROPPED);
      check_register(NODE_TOP, TOP_OCC_DROPPED);
    join
  endtask

  // wrap: few destinations, long enough for every 16-bit count to wrap. With
  // every drain at 0 the plane loads saturate as well.
  task automatic run_wrap();
    int dests[$];
    int lowest;
    int waited;
    watchdog_cycles = 20000;
    first_access = 0;
    power_on(0);
    fork
      setup(8192);
      for (int p = 0; p < PLANES; p++) set_drain(p, 0);
    join
    for (int k = 0; k < SLICES; k++) begin
      pick_dests(dests, k, 1, 0);
      pick_dests(dests, k, 1, 1);
    end
    fabric.delay_min = 4;
    fabric.delay_max = 14;
    fabric.release_delay_max = 2;
    traffic(dests, 3000, 3000, 6000, 100);

    waited = 0;
    lowest = 0;
    while (lowest < 66000 && waited < 12000) begin
      wait_cycles(100);
      waited += 100;
      lowest = model.granted[dests[0]];
      foreach (dests[i]) if (model.granted[dests[i]] < lowest) lowest = model.granted[dests[i]];
    end
    if (lowest < 66000) begin
      bench_error($sformatf("counts did not wrap: least granted destination has %0d cells",
                            lowest));
    end

    drain(3000);
    check_registers();
  endtask

  // single_lane: slices 2 and 3 only, every plane choice checked
  task automatic run_single_lane();
    int dests[$];
    longint checks_before;
    watchdog_cycles = 12000;
    first_enqueue_dest = make_dest(2, 7);
    power_on(0);
    setup(2048);
    pick_dests(dests, 2, 32);
    pick_dests(dests, 3, 32);
    traffic(dests, 100, 1, 150, 60);
    wait_first_grant(1000);
    wait_cycles(1500);
    manager_enable = 0;
    wait_streams_idle(2000);
    wait_cycles(700);

    set_drain(0, 0);
    set_drain(1, 0);
    for (int p = 2; p < 8; p++) set_drain(p, random_range(20, 255));
    checks_before = model.plane_checks;
    manager_enable = 1;
    wait_cycles(1500);
    manager_enable = 0;
    wait_streams_idle(2000);
    wait_cycles(100);

    if (!model.plane_tracking) bench_error("plane choice was not tracked through the run");
    if (model.plane_checks - checks_before < 500) begin
      bench_error($sformatf("only %0d plane choices checked after the DRAIN writes",
                            model.plane_checks - checks_before));
    end
    if (transfers[0] != 0) bench_error("grants on lane 0 with traffic on slices 2 and 3 only");

    drain(3000);
    check_registers();
  endtask

  // resets: each reset alone in mid-traffic, both together, at their
  // minimum lengths, and accesses right after each
  task automatic check_first_reports();
    for (int p = 0; p < 3; p++) begin
      if (first_taken_cycle[p] != first_open_cycle[p]) begin
        bench_error($sformatf("%s: report offered at the first ready cycle %0d taken at %0d",
                              port_name(p), first_open_cycle[p], first_taken_cycle[p]));
      end
    end
  endtask

  task automatic read_during_sweep();
    logic [15:0] slice_status;
    logic [15:0] top_status;
    fork
      reg_read(slice_node(3), SLICE_STATUS, slice_status);
      reg_read(NODE_TOP, TOP_STATUS, top_status);
    join
    if (phase != PHASE_RUN) begin
      if (slice_status[0] !== 1'b1) begin
        bench_error($sformatf("slice STATUS reads 0x%04h during the memory sweep", slice_status));
      end
      if (top_status[0] !== 1'b0) begin
        bench_error($sformatf("top STATUS reads 0x%04h during the memory sweep", top_status));
      end
    end else begin
      bench_note("sweep ended before the STATUS reads came back");
    end
  endtask

  task automatic reads_across_reset(int count);
    for (int i = 0; i < count; i++) begin
      fork
        check_register(slice_node(0), SLICE_CONTROL);
        check_register(slice_node(1 + i % 2), SLICE_CONTROL);
        check_register(NODE_GRANT, GRANT_DRAIN + 8'(i % 16));
      join
    end
  endtask

  task automatic core_reset_in_traffic();
    fork
      reads_across_reset(3);
      begin
        wait_cycles(random_range(20, 120));
        core_reset_pulse(8);
        read_during_sweep();
      end
    join
    wait_ports_open(100);
    check_first_reports();
    set_bound_all(1024);
  endtask

  task automatic ring_reset_in_traffic();
    logic [3:0] kind;
    logic [15:0] value;
    longint released_at;
    fork
      reads_across_reset(2);
      begin
        wait_cycles(random_range(10, 60));
        ring_reset_pulse(3);
      end
    join
    while (!ring.quiet()) @(posedge ring_clk);
    ring_reset_pulse(3);
    released_at = ring.edge_count;
    ring.access(NODE_TOP, 1'b0, TOP_ID, 16'h0, kind, value);
    if (kind != KIND_READ_DATA || value != ID_VALUE) begin
      bench_error($sformatf("first read after the ring reset answered kind %0d data 0x%04h", kind,
                            value));
    end
    if (ring.sent_edge[NODE_TOP] - released_at != 4) begin
      bench_error($sformatf("first frame after the ring reset sent %0d edges after release",
                            ring.sent_edge[NODE_TOP] - released_at));
    end
    for (int k = 0; k < SLICES; k++) check_register(slice_node(k), SLICE_BOUND);
    check_register(NODE_GRANT, GRANT_DRAIN);
  endtask

  task automatic run_resets();
    int dests[$];
    watchdog_cycles = 16000;
    power_on(1);
    setup(1024);
    for (int k = 0; k < SLICES; k++) pick_dests(dests, k, 24);
    traffic(dests, 200, 64, 256, 60);
    wait_first_grant(1000);
    wait_cycles(500);

    core_reset_in_traffic();
    wait_cycles(600);
    if (fabric.cells_discarded == 0) bench_note("no cell from before the core reset was in the planes");

    ring_reset_in_traffic();
    wait_cycles(300);

    fork
      core_reset_pulse(8);
      ring_reset_pulse(3);
    join
    wait_ports_open(100);
    check_first_reports();
    set_bound_all(1024);
    wait_cycles(500);

    drain(3000);
    check_registers();
  endtask

  // reset_ring: a core reset in each core cycle of a ring read and a ring write, then a ring
  // reset in each core cycle of a ring read
  task automatic access_under_reset(bit write, int offset, logic [15:0] data,
                                    output logic [3:0] kind, output logic [15:0] value);
    @(negedge ring_clk);
    fork
      begin
        @(negedge ring_clk);
        ring.access(slice_node(0), write, write ? SLICE_BOUND : SLICE_CONTROL, data, kind, value);
      end
      begin
        #(1.5 * ring_period_ns + (real'(offset) + 0.3) * core_period_ns);
        core_rst_n = 1'b0;
        #(8.0 * core_period_ns + 0.013);
        core_rst_n = 1'b1;
      end
    join
  endtask

  // A ring reset of minimum length asserted at the given offset in core cycles from the
  // edge that sends a read of slice 0's CONTROL
  task automatic ring_reset_under_read(int offset, output logic [3:0] kind,
                                       output logic [15:0] value);
    @(negedge ring_clk);
    fork
      begin
        @(negedge ring_clk);
        ring.access(slice_node(0), 1'b0, SLICE_CONTROL, 16'h0, kind, value);
      end
      begin
        #(1.5 * ring_period_ns + (real'(offset) + 0.3) * core_period_ns);
        ring_rst_n = 1'b0;
        #(3.0 * ring_period_ns + 0.017);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  task automatic run_reset_during_ring();
    logic [3:0] kind;
    logic [15:0] value;
    logic [15:0] readback;
    int span;
    int true_reads;
    int aborted_reads;
    int done_writes;
    int aborted_writes;
    int lost_reads;
    int kept_reads;
    watchdog_cycles = 100000;
    first_access = 0;
    power_on(0);
    setup(0);

    @(negedge ring_clk);
    @(negedge ring_clk);
    ring.access(slice_node(0), 1'b0, SLICE_CONTROL, 16'h0, kind, value);
    span = int'((ring.answer_time[1] - ring.sent_time[1]) / core_period_ns) + 4;
    bench_note($sformatf("a clean read of slice 0 takes %0d core cycles", span - 4));

    true_reads = 0;
    aborted_reads = 0;
    for (int offset = -8; offset <= span; offset++) begin
      access_under_reset(1'b0, offset, 16'h0, kind, value);
      if (kind == KIND_ABORT) aborted_reads++;
      else if (kind == KIND_READ_DATA && value == 16'h0001) true_reads++;
      else begin
        bench_error($sformatf("core reset at offset %0d: read of CONTROL answered kind %0d data 0x%04h",
                              offset, kind, value));
      end
    end

    done_writes = 0;
    aborted_writes = 0;
    for (int offset = -8; offset <= span; offset++) begin
      logic [15:0] written;
      written = 16'h1000 + 16'(offset + 100);
      access_under_reset(1'b1, offset, written, kind, value);
      if (kind == KIND_ABORT) aborted_writes++;
      else if (kind == KIND_WRITE_DONE) done_writes++;
      else bench_error($sformatf("core reset at offset %0d: write answered kind %0d", offset, kind));
      reg_read(slice_node(0), SLICE_BOUND, readback);
      if (readback !== written && readback !== 16'h0) begin
        bench_error($sformatf("core reset at offset %0d: BOUND reads 0x%04h after writing 0x%04h",
                              offset, readback, written));
      end
    end

    bench_note($sformatf("reads: %0d true, %0d aborted; writes: %0d done, %0d aborted", true_reads,
                         aborted_reads, done_writes, aborted_writes));
    if (aborted_reads == 0 || true_reads == 0 || aborted_writes == 0 || done_writes == 0) begin
      bench_error("the core resets did not reach across the whole ring access");
    end
    wait_ports_open(100);

    // A ring reset starting in each core cycle of a read. The reset leaves the registers
    // as they were, so the read, sent again when the reset has lost it, and the read of
    // the next offset must both answer CONTROL as 1 (interface, Resets).
    lost_reads = 0;
    kept_reads = 0;
    for (int offset = -8; offset <= span; offset++) begin
      longint lost_before;
      lost_before = ring.lost_accesses;
      ring_reset_under_read(offset, kind, value);
      if (kind != KIND_READ_DATA || value !== 16'h0001) begin
        bench_error($sformatf("ring reset at offset %0d: read of CONTROL answered kind %0d data 0x%04h",
                              offset, kind, value));
      end
      if (ring.lost_accesses > lost_before) lost_reads++;
      else kept_reads++;
    end
    check_register(slice_node(0), SLICE_CONTROL);
    bench_note($sformatf("reads under a ring reset: %0d lost and sent again, %0d not lost",
                         lost_reads, kept_reads));
    if (lost_reads == 0 || kept_reads == 0) begin
      bench_error("the ring resets did not reach across the whole ring read");
    end
  endtask

  // ring: reset values, busy frames, frames that pass, and concurrent accesses
  task automatic read_node_zeros(int node, int first, int last);
    logic [15:0] value;
    for (int addr = first; addr <= last; addr++) begin
      reg_read(node, 8'(addr), value);
      if (value !== 16'h0) begin
        bench_error($sformatf("unlisted register 0x%02h of node %0d reads 0x%04h", addr, node,
                              value));
      end
    end
  endtask

  task automatic unlisted_write(int node, logic [7:0] addr);
    logic [3:0] kind;
    logic [15:0] value;
    reg_write(node, addr, 16'hBEEF, kind);
    if (kind != KIND_WRITE_DONE) bench_error($sformatf("write to unlisted 0x%02h answered kind %0d", addr, kind));
    reg_read(node, addr, value);
    if (value !== 16'h0) bench_error($sformatf("unlisted 0x%02h of node %0d reads 0x%04h after a write", addr, node, value));
  endtask

  task automatic busy_check(int node, logic [7:0] first_addr, logic [7:0] second_addr);
    logic [3:0] kind;
    logic [15:0] value;
    logic [15:0] expected;
    bit known;
    ring.access_with_follower(frame_word(KIND_READ, node, first_addr, 16'h0),
                              frame_word(KIND_READ, node, second_addr, 16'h0), kind, value);
    model.expected_register(node, first_addr, expected, known);
    if (kind != KIND_READ_DATA || (known && value !== expected)) begin
      bench_error($sformatf("read ahead of a busy frame answered kind %0d data 0x%04h", kind,
                            value));
    end
  endtask

  task automatic run_ring();
    int dests[$];
    logic [3:0] kind;
    logic [15:0] value;
    longint busy_before;
    watchdog_cycles = 30000;
    first_access = 0;
    power_on(0);

    // Reset values, every listed register of every node
    fork
      for (int a = 0; a < 4; a++) check_register(NODE_TOP, 8'(a));
      for (int a = 0; a < 8; a++) check_register(1, 8'(a));
      for (int a = 0; a < 8; a++) check_register(2, 8'(a));
      for (int a = 0; a < 8; a++) check_register(3, 8'(a));
      for (int a = 0; a < 8; a++) check_register(4, 8'(a));
      begin
        for (int a = 0; a < 8'h18; a++) check_register(NODE_GRANT, 8'(a));
        for (int a = 8'h20; a < 8'h30; a++) check_register(NODE_GRANT, 8'(a));
      end
    join

    // Unlisted addresses read 0 and ignore writes
    fork
      begin
        read_node_zeros(NODE_TOP, 4, 5);
        unlisted_write(NODE_TOP, 8'hFF);
      end
      begin
        read_node_zeros(1, 8, 9);
        unlisted_write(1, 8'h80);
      end
      read_node_zeros(4, 8'hFE, 8'hFF);
      begin
        read_node_zeros(NODE_GRANT, 8'h18, 8'h19);
        read_node_zeros(NODE_GRANT, 8'h30, 8'h30);
        unlisted_write(NODE_GRANT, 8'h1F);
      end
    join

    // Busy frames: a second frame right behind the first
    busy_before = ring.busy_frames;
    for (int node = 0; node < NODES; node++) busy_check(node, 8'h00, 8'h01);
    set_bound(1, 16'h0200);
    begin
      logic [3:0] first_kind;
      ring.access_with_follower(frame_word(KIND_READ, 2, SLICE_PICKS, 16'h0),
                                frame_word(KIND_WRITE, 2, SLICE_BOUND, 16'h0777), first_kind,
                                value);
    end
    check_register(2, SLICE_BOUND);
    if (ring.busy_frames - busy_before < NODES + 1) begin
      bench_error($sformatf("%0d busy frames from %0d frames sent behind another",
                            ring.busy_frames - busy_before, NODES + 1));
    end

    // Frames that no node takes
    for (int i = 0; i < 24; i++) begin
      logic [3:0] passing_kind;
      int node;
      logic [7:0] address;
      logic [15:0] data;
      if (i % 2 == 0) begin
        passing_kind = 4'(i % 16);
        if (passing_kind inside {KIND_READ, KIND_WRITE, KIND_READ_DATA, KIND_WRITE_DONE,
                                 KIND_ABORT, KIND_BUSY}) passing_kind = 4'd15;
        node = i % NODES;
      end else begin
        passing_kind = i % 4 == 1 ? KIND_READ : KIND_WRITE;
        node = 6 + i % 10;
      end
      data = 16'(random_word());
      address = 8'(random_word());
      ring.send_passing(frame_word(passing_kind, node, address, data));
      if (i % 5 == 0) check_register(NODE_TOP, TOP_ID);
    end

    // Masked bits, then all nodes at once
    set_bound(0, 16'hFFFF);
    reg_read(slice_node(0), SLICE_BOUND, value);
    if (value !== 16'h7FFF) bench_error($sformatf("BOUND reads 0x%04h after writing 0xFFFF", value));
    set_drain(5, 8'h40);
    set_drain(5, DRAIN_RESET);
    fork
      check_register(NODE_TOP, TOP_ID);
      check_register(1, SLICE_BOUND);
      check_register(2, SLICE_BOUND);
      check_register(3, SLICE_CONTROL);
      check_register(4, SLICE_CONTROL);
      check_register(NODE_GRANT, GRANT_DRAIN + 8'd5);
    join

    // Some traffic, then every counter
    probe_dests();
    set_bound_all(512);
    for (int k = 0; k < SLICES; k++) pick_dests(dests, k, 8);
    traffic(dests, 150, 32, 200, 40);
    wait_cycles(800);
    drain(3000);
    check_registers();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "lane_backlog": run_lane_backlog();
      "release": run_release();
      "hot_bank": run_hot_bank();
      "bound": run_bound();
      "refresh_busy_reports": run_refresh_busy_reports();
      "refresh_busy_picks": run_refresh_busy_picks();
      "invalid": run_invalid();
      "wrap": run_wrap();
      "single_lane": run_single_lane();
      "resets": run_resets();
      "reset_ring": run_reset_during_ring();
      "ring": run_ring();
      "corners": run_corners();
      default: bench_error($sformatf("no run named %s", name));
    endcase
  endtask
