`timescale 1ns / 1ps
// Self-checking top-level testbench of the credit scheduler
module csch_tb;
  import csch_tb_pkg::*;
  import csch_reference_pkg::*;
  import csch_fabric_pkg::*;

  localparam int READY_ALWAYS = 0;
  localparam int READY_STALLS = 1;
  localparam int READY_LOW = 2;
  localparam int READY_RANDOM = 3;

  localparam int PHASE_RUN = 0;
  localparam int PHASE_FALLING = 1;
  localparam int PHASE_CLOSED = 2;

  // A core reset reaches the logic on the fifth edge after core_rst_n falls,
  // so transfers up to that edge still count as before the reset; from the
  // sixth edge on, the ports must be closed. At
  // power-on the outputs are unknown until the reset has passed its stages
  // into the partitions, so the ports are judged only after the minimum
  // reset length.
  localparam int RESET_REACH_EDGES = 5;
  localparam int POWER_ON_REACH_EDGES = 8;
  localparam int READY_DEADLINE_CYCLES = 300;

  // Clocks, resets and run selection
  real core_period_ns = 1.176;
  real ring_period_ns = 10.0;
  int unsigned seed = 1;
  string test_name = "workload";

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic ring_rst_n = 1'bx;

  // Ports of the design
  logic enq_valid = 1'b0;
  logic enq_ready;
  logic [39:0] enq_data = '0;
  logic occ_valid[2] = '{1'b0, 1'b0};
  logic occ_ready[2];
  logic [47:0] occ_data[2] = '{48'h0, 48'h0};
  logic gnt_valid[2];
  logic gnt_ready[2] = '{1'b1, 1'b1};
  logic [63:0] gnt_data[2];
  logic [511:0] thru_in = '0;
  logic [511:0] thru_out;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;

  csch_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .enq_valid      (enq_valid),
    .enq_ready      (enq_ready),
    .enq_data       (enq_data),
    .occ0_valid     (occ_valid[0]),
    .occ0_ready     (occ_ready[0]),
    .occ0_data      (occ_data[0]),
    .occ1_valid     (occ_valid[1]),
    .occ1_ready     (occ_ready[1]),
    .occ1_data      (occ_data[1]),
    .gnt0_valid     (gnt_valid[0]),
    .gnt0_ready     (gnt_ready[0]),
    .gnt0_data      (gnt_data[0]),
    .gnt1_valid     (gnt_valid[1]),
    .gnt1_ready     (gnt_ready[1]),
    .gnt1_data      (gnt_data[1]),
    .thru_in        (thru_in),
    .thru_out       (thru_out),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  csch_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  csch_ring_timing ring_timing (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_traffic   (enq_valid || gnt_valid[0] === 1'b1 || gnt_valid[1] === 1'b1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  csch_reference model = new();
  csch_fabric fabric = new();

  // Reset tracking
  int phase = PHASE_RUN;
  longint fall_edge = 0;
  longint rise_edge = -1;
  bit port_open[3] = '{1'b0, 1'b0, 1'b0};
  bit dut_started = 0;
  int core_resets = 0;

  // Dequeue engine
  int ready_mode[2] = '{READY_ALWAYS, READY_ALWAYS};
  int stall_percent = 20;
  int ready_run[2] = '{100000, 100000};
  int empty_run[2] = '{0, 0};
  bit grant_waiting[2] = '{1'b0, 1'b0};
  logic [63:0] grant_held[2] = '{64'h0, 64'h0};

  // Queue manager
  logic [39:0] enq_fifo[$];
  int manager_dests[$];
  bit manager_enable = 0;
  int manager_low = 200;
  int manager_cells_min = 64;
  int manager_cells_max = 256;
  int manager_percent = 50;
  int manager_outstanding[DEST_SPAN];

  // Fabric receive streams
  logic [47:0] occ_fifo[2][$];
  bit auto_reports = 1;
  int occ_gap_percent = 0;
  int occ_pause[2] = '{0, 0};

  // First reports after each core reset
  bit first_access = 1;
  int first_enqueue_dest = 7;
  int first_enqueue_cells = 37;
  longint first_open_cycle[3] = '{-1, -1, -1};
  longint first_taken_cycle[3] = '{-1, -1, -1};

  // Measurements
  longint window_start = -1;
  longint window_end = -1;
  longint window_grants = 0;
  longint lane_slots_lost[2] = '{0, 0};
  longint port_accepted[3] = '{0, 0, 0};
  longint port_stalled[3] = '{0, 0, 0};
  longint port_wait[3] = '{0, 0, 0};
  longint port_wait_max[3] = '{0, 0, 0};
  longint slice_enqueues[SLICES] = '{0, 0, 0, 0};
  longint transfers[2] = '{0, 0};
  longint watchdog_cycles = 60000;

  // Hashes of the reports taken at the enqueue and occupancy ports and of the
  // grants taken at the grant ports once the power-on reset has opened a port,
  // with their cycles, printed at the end of a run so that two simulators can
  // be shown to have run the same traffic
  longint unsigned port_hash[3] = '{64'hCBF29CE484222325, 64'hCBF29CE484222325, 64'hCBF29CE484222325};

  function automatic void hash_transfer(int which, longint cycle, logic [63:0] word);
    port_hash[which] = (port_hash[which] ^ 64'(cycle)) * 64'h100000001B3;
    port_hash[which] = (port_hash[which] ^ 64'(word)) * 64'h100000001B3;
  endfunction

  // A real fall at power-up, without which the synchronizers' asynchronous clear never acts
  initial begin
    #0.001;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.176;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts at a phase taken from the seed. Its period is not a
  // multiple of the core period, so the phase between them keeps drifting.
  initial begin
    int unsigned phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    #(0.137 + real'(phase_seed % 89) * 0.109);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // Pass-through bus
  logic [511:0] thru_past[2] = '{512'h0, 512'h0};
  int thru_primed = 0;

  function automatic void thru_step();
    logic [511:0] next_word;
    if (thru_primed >= 2) begin
      thru_two_cycles: assert (thru_out === thru_past[1])
      else bench_error($sformatf("thru_out differs from thru_in of two cycles before (bits %0s)",
                                 difference_text(thru_out, thru_past[1])));
    end else begin
      thru_primed++;
    end
    thru_past[1] <= thru_past[0];
    thru_past[0] <= thru_in;
    for (int w = 0; w < 16; w++) next_word[w * 32 +: 32] = random_word();
    thru_in <= next_word;
  endfunction

  function automatic string difference_text(logic [511:0] seen, logic [511:0] expected);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int b = 0; b < 512 && shown < 4; b++) begin
      if (seen[b] !== expected[b]) begin
        text = {text, $sformatf(" %0d", b)};
        shown++;
      end
    end
    return text;
  endfunction

  // Stimulus functions used by the monitors and the runs
  function automatic bit counted_enqueue(logic [39:0] word);
    return word[39:28] == 0 && model.index_valid(word[9:0]);
  endfunction

  function automatic void queue_enqueue(int dest, int cells, int reserved = 0);
    logic [39:0] word;
    word = enqueue_word(dest, cells, reserved);
    enq_fifo.push_back(word);
    if (counted_enqueue(word)) manager_outstanding[dest] += cells;
  endfunction

  function automatic void queue_occupancy(int stream, logic [47:0] word);
    occ_fifo[stream].push_back(word);
  endfunction

  function automatic void restart_neighbours();
    model.core_reset();
    fabric.core_reset();
    enq_fifo.delete();
    occ_fifo[0].delete();
    occ_fifo[1].delete();
    foreach (manager_outstanding[d]) manager_outstanding[d] = 0;
    grant_waiting[0] = 0;
    grant_waiting[1] = 0;
    occ_pause[0] = 0;
    occ_pause[1] = 0;
    if (first_access) begin
      queue_enqueue(first_enqueue_dest, first_enqueue_cells);
      queue_occupancy(0, occupancy_word(first_enqueue_dest, 0, 0));
      queue_occupancy(1, occupancy_word(make_dest(3, 1), 0, 0));
    end
    for (int p = 0; p < 3; p++) begin
      first_open_cycle[p] = -1;
      first_taken_cycle[p] = -1;
    end
  endfunction

  // Grant lanes
  function automatic bit watch_lane(int lane);
    bit fresh;
    fresh = 0;
    if ($isunknown(gnt_valid[lane])) begin
      if (dut_started) bench_error($sformatf("gnt%0d_valid is unknown", lane));
      grant_waiting[lane] = 0;
      return 0;
    end
    if (grant_waiting[lane]) begin
      if (!gnt_valid[lane]) begin
        bench_error($sformatf("lane %0d withdrew grant 0x%016h before it was taken", lane,
                              grant_held[lane]));
      end else if (gnt_data[lane] !== grant_held[lane]) begin
        bench_error($sformatf("lane %0d changed a waiting grant from 0x%016h to 0x%016h", lane,
                              grant_held[lane], gnt_data[lane]));
      end
    end else if (gnt_valid[lane]) begin
      if ($isunknown(gnt_data[lane])) begin
        bench_error($sformatf("gnt%0d_data is unknown while valid", lane));
      end else begin
        fresh = 1;
      end
    end
    grant_waiting[lane] = gnt_valid[lane] && !gnt_ready[lane];
    grant_held[lane] = gnt_data[lane];
    return fresh;
  endfunction

  function automatic logic ready_of(int port);
    return port == 0 ? enq_ready : occ_ready[port - 1];
  endfunction

  function automatic logic valid_of(int port);
    return port == 0 ? enq_valid : occ_valid[port - 1];
  endfunction

  function automatic string port_name(int port);
    return port == 0 ? "enq_ready" : $sformatf("occ%0d_ready", port - 1);
  endfunction

  // Ports closed by a core reset. A transfer that the design makes while it
  // should be closed is reported once a reset and otherwise treated as made
  // before the reset, which keeps the model in step for the errors that follow.
  bit closed_reported[5] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};

  function automatic void closed_error(int item, string text);
    if (!closed_reported[item]) begin
      closed_reported[item] = 1;
      bench_error($sformatf("%s, %0d edges after core_rst_n fell", text, cycle_now - fall_edge + 1));
    end
  endfunction

  function automatic void watch_closed_ports();
    for (int port = 0; port < 3; port++) begin
      if (port_open[port]) continue;
      if (ready_of(port) !== 1'b0 && ready_of(port) !== 1'b1) begin
        closed_error(port, $sformatf("%s is unknown during the reset", port_name(port)));
      end else if (ready_of(port) && rise_edge < 0) begin
        closed_error(port, $sformatf("%s high while core_rst_n is low", port_name(port)));
      end else if (ready_of(port)) begin
        port_open[port] = 1;
        first_open_cycle[port] = cycle_now;
        dut_started = 1;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (gnt_valid[lane] !== 1'b0) begin
        closed_error(3 + lane, $sformatf("gnt%0d_valid not low during the reset and sweep", lane));
      end
    end
    if (rise_edge >= 0 && cycle_now > rise_edge + READY_DEADLINE_CYCLES) begin
      for (int port = 0; port < 3; port++) begin
        if (!port_open[port]) begin
          bench_error($sformatf("%s still low %0d cycles after core_rst_n rose", port_name(port),
                                cycle_now - rise_edge));
          port_open[port] = 1;
        end
      end
    end
    if (port_open[0] && port_open[1] && port_open[2]) phase = PHASE_RUN;
  endfunction

  // Report drivers; a report stays on the port, unchanged, until it is taken
  // Noise is drawn one word a statement, since a simulator may evaluate the
  // parts of a concatenation in any order
  function automatic void drive_enqueue(bit free);
    int unsigned noise_high;
    int unsigned noise_low;
    if (enq_valid && !free) return;
    if (enq_fifo.size() > 0) begin
      enq_valid <= 1'b1;
      enq_data <= enq_fifo.pop_front();
    end else begin
      enq_valid <= 1'b0;
      noise_high = random_word();
      noise_low = random_word();
      enq_data <= {noise_high, 8'(noise_low)};
    end
  endfunction

  function automatic void drive_occupancy(int stream, bit free);
    logic [47:0] word;
    int unsigned noise_high;
    int unsigned noise_low;
    if (occ_valid[stream] && !free) return;
    if (occ_pause[stream] > 0) begin
      occ_pause[stream]--;
      occ_valid[stream] <= 1'b0;
      noise_high = random_word();
      noise_low = random_word();
      occ_data[stream] <= {noise_high, 16'(noise_low)};
    end else if (occ_fifo[stream].size() > 0) begin
      occ_valid[stream] <= 1'b1;
      occ_data[stream] <= occ_fifo[stream].pop_front();
    end else if (auto_reports && phase != PHASE_CLOSED && fabric.next_report(word)) begin
      occ_valid[stream] <= 1'b1;
      occ_data[stream] <= word;
    end else begin
      occ_valid[stream] <= 1'b0;
      noise_high = random_word();
      noise_low = random_word();
      occ_data[stream] <= {noise_high, 16'(noise_low)};
    end
    if (occ_gap_percent > 0 && random_percent(occ_gap_percent)) begin
      occ_pause[stream] = random_range(1, 5);
    end
  endfunction

  function automatic void drive_ready(int lane);
    logic next;
    case (ready_mode[lane])
      READY_STALLS: next = gnt_ready[lane] ? !random_percent(stall_percent) : 1'b1;
      READY_LOW: next = 1'b0;
      READY_RANDOM: next = random_percent(50);
      default: next = 1'b1;
    endcase
    gnt_ready[lane] <= next;
  endfunction

  function automatic void run_queue_manager();
    int dest;
    int backlog;
    int cells;
    if (!manager_enable || manager_dests.size() == 0 || enq_fifo.size() >= 2) return;
    if (phase == PHASE_CLOSED || !random_percent(manager_percent)) return;
    dest = manager_dests[random_below(manager_dests.size())];
    backlog = model.backlog_of(dest) + manager_outstanding[dest];
    if (backlog >= manager_low) return;
    cells = random_range(manager_cells_min, manager_cells_max);
    if (backlog + cells < 65000) queue_enqueue(dest, cells);
  endfunction

  // Everything at a core clock edge: transfers, model, neighbours, and last
  // the pass-through bus. The test's processes wake on the same edge and draw
  // from the same generator, and simulators run processes that wake together
  // in orders of their own. The #0 puts this block after all of them, in
  // every simulator, and before the design's registers take their new values,
  // so the test always runs first, as Verilator ran it before the order was
  // fixed; the bench's traffic of the workload run is unchanged by that.
  always @(posedge core_clk) begin
    bit enq_taken;
    bit occ_taken[2];
    bit gnt_taken[2];
    bit fresh[2];
    bit reset_now;

    #0;
    cycle_now++;
    reset_now = 0;

    if (!core_rst_n && phase != PHASE_FALLING && (phase == PHASE_RUN || rise_edge >= 0)) begin
      phase = PHASE_FALLING;
      fall_edge = cycle_now;
      rise_edge = -1;
      core_resets++;
    end
    if (core_rst_n && phase == PHASE_CLOSED && rise_edge < 0) rise_edge = cycle_now;

    // Transfers found by this edge
    enq_taken = enq_valid && enq_ready === 1'b1;
    for (int s = 0; s < 2; s++) occ_taken[s] = occ_valid[s] && occ_ready[s] === 1'b1;
    for (int l = 0; l < 2; l++) gnt_taken[l] = gnt_valid[l] === 1'b1 && gnt_ready[l];

    // Ports may open in this edge and take the reports held for them
    if (phase == PHASE_CLOSED) begin
      watch_closed_ports();
      enq_taken = enq_taken && port_open[0];
      occ_taken[0] = occ_taken[0] && port_open[1];
      occ_taken[1] = occ_taken[1] && port_open[2];
    end
    // Outputs mean nothing until the power-on reset has opened a port
    if (dut_started) begin
      if (phase == PHASE_RUN) begin
        for (int port = 0; port < 3; port++) begin
          if ($isunknown(ready_of(port))) bench_error($sformatf("%s is unknown", port_name(port)));
        end
      end

      // Grants first, since none of them can have seen this edge's reports
      model.advance(cycle_now, ready_run);
      fresh[0] = phase != PHASE_CLOSED && watch_lane(0);
      fresh[1] = phase != PHASE_CLOSED && watch_lane(1);
      for (int l = 0; l < 2; l++) begin
        if (fresh[l]) model.grant_seen(cycle_now, l, gnt_data[l], ready_run[l]);
      end
      model.plane_choices(cycle_now, fresh[0], gnt_data[0], fresh[1], gnt_data[1]);
      for (int l = 0; l < 2; l++) begin
        if (gnt_taken[l]) begin
          fabric.send(cycle_now, gnt_data[l], phase == PHASE_CLOSED);
          hash_transfer(2, cycle_now, gnt_data[l] ^ 64'(l));
          transfers[l]++;
          if (window_start >= 0 && cycle_now > window_start && cycle_now <= window_end) begin
            window_grants++;
          end
        end else if (gnt_ready[l] && window_start >= 0 && cycle_now > window_start &&
                     cycle_now <= window_end) begin
          lane_slots_lost[l]++;
        end
      end

      if (enq_taken) begin
        if (counted_enqueue(enq_data)) begin
          manager_outstanding[enq_data[11:0]] -= enq_data[27:12];
          slice_enqueues[enq_data[11:10]]++;
        end
        model.enqueue_accepted(cycle_now, enq_data);
        hash_transfer(0, cycle_now, 64'(enq_data));
      end
      for (int s = 0; s < 2; s++) begin
        if (occ_taken[s]) begin
          model.occupancy_accepted(cycle_now, occ_data[s]);
          hash_transfer(1, cycle_now, {15'(s), occ_data[s]});
        end
      end

      for (int port = 0; port < 3; port++) begin
        bit taken;
        taken = port == 0 ? enq_taken : occ_taken[port - 1];
        if (taken) begin
          port_accepted[port]++;
          port_wait[port] = 0;
          if (first_taken_cycle[port] < 0) first_taken_cycle[port] = cycle_now;
        end else if (valid_of(port) && phase == PHASE_RUN) begin
          port_stalled[port]++;
          port_wait[port]++;
          if (port_wait[port] > port_wait_max[port]) port_wait_max[port] = port_wait[port];
        end
      end
    end

    // Lane history for the report rule and the plane model
    for (int l = 0; l < 2; l++) begin
      if (gnt_ready[l]) begin
        ready_run[l]++;
        empty_run[l] = gnt_valid[l] === 1'b1 ? 0 : empty_run[l] + 1;
        if (empty_run[l] >= 2) model.lane_backlog[l] = 0;
      end else begin
        ready_run[l] = 0;
        empty_run[l] = 0;
        model.lane_backlog[l] = 1;
        model.plane_lost($sformatf("lane %0d was not ready", l));
      end
    end

    if (phase == PHASE_FALLING &&
        cycle_now >= fall_edge + (dut_started ? RESET_REACH_EDGES : POWER_ON_REACH_EDGES) - 1) begin
      restart_neighbours();
      phase = PHASE_CLOSED;
      foreach (port_open[p]) port_open[p] = 0;
      foreach (closed_reported[i]) closed_reported[i] = 0;
      reset_now = 1;
    end

    // Neighbours, then the inputs for the next cycle
    fabric.step(cycle_now);
    run_queue_manager();
    drive_enqueue(enq_taken || reset_now);
    drive_occupancy(0, occ_taken[0] || reset_now);
    drive_occupancy(1, occ_taken[1] || reset_now);
    drive_ready(0);
    drive_ready(1);

    if (phase == PHASE_RUN && cycle_now % 64 == 0) begin
      model.check_starvation(cycle_now, ready_run);
    end

    if (cycle_now > watchdog_cycles) begin
      bench_error($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    if (error_count > 200) begin
      bench_note("stopped after 200 errors");
      finish_run();
    end
    thru_step();
  end

  `include "csch_tests.svh"
  `include "csch_tests_corners.svh"

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    void'($value$plusargs("trace_dest=%d", model.trace_dest));
    void'($value$plusargs("error_print_limit=%d", error_print_limit));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    foreach (manager_outstanding[d]) manager_outstanding[d] = 0;
    $display("NOTE run %s, seed %0d", test_name, seed);
    run_test(test_name);
    finish_run();
  end

endmodule
