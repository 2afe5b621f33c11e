`timescale 1ns / 1ps
// Power-up of a level's netlist from unknown state: the resets are held for
// their minimum length, and afterwards no control output may be x or z.
module reset_x_tb;
  `include "gate_dut.svh"

  localparam realtime CORE_PERIOD = 1.176ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam realtime RING_PHASE = 0.3ns;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 3;

  // The core stretch covers the 256-cycle memory sweep and the 300 cycles in
  // which the readies must rise.
  localparam int CORE_CHECK_CYCLES = 400;
  localparam int RING_CHECK_CYCLES = 40;

  int unknown_samples[string];
  int first_high[string];
  int samples = 0;

  function automatic void note(string name, string clock, bit unknown, bit high, int cycle, bit announce);
    if (announce) begin
      $display("RESET-X checked %s on %s", name, clock);
      return;
    end
    samples++;
    if (unknown) begin
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        $error("%s is x or z in %s cycle %0d after the reset", name, clock, cycle);
      end
      unknown_samples[name]++;
    end else if (high && !first_high.exists(name)) begin
      first_high[name] = cycle;
    end
  endfunction

  `define SAMPLE(signal, clock) note(`"signal`", clock, $isunknown(signal), signal !== '0, cycle, announce);
  `define EXEMPT(signal, reason) $display("RESET-X exempt %s: %s", `"signal`", reason);

  // Outputs by clock, taken from the interface's port tables. A data output
  // that a valid or acknowledge qualifies is exempt.
  task automatic sample_core(int cycle, bit announce);
`ifdef LEVEL_csch_top
    `SAMPLE(enq_ready, "core_clk")
    `SAMPLE(occ0_ready, "core_clk")
    `SAMPLE(occ1_ready, "core_clk")
    `SAMPLE(gnt0_valid, "core_clk")
    `SAMPLE(gnt1_valid, "core_clk")
    // The bus has no reset, but it must equal thru_in of two cycles before
    // at every cycle after the first two, so it is checked too.
    `SAMPLE(thru_out, "core_clk")
`elsif LEVEL_csch_slice
    `SAMPLE(enq_credit, "core_clk")
    `SAMPLE(occ0_credit, "core_clk")
    `SAMPLE(occ1_credit, "core_clk")
    `SAMPLE(pick_valid, "core_clk")
    `SAMPLE(cfg_ack, "core_clk")
`elsif LEVEL_csch_grant
    `SAMPLE(lane0_credit, "core_clk")
    `SAMPLE(lane1_credit, "core_clk")
    `SAMPLE(gnt0_valid, "core_clk")
    `SAMPLE(gnt1_valid, "core_clk")
    `SAMPLE(cfg_ack, "core_clk")
`endif
  endtask

  task automatic sample_ring(int cycle, bit announce);
`ifdef LEVEL_csch_top
    `SAMPLE(ring_out_valid, "ring_clk")
`endif
  endtask

  task automatic list_exempt();
`ifdef LEVEL_csch_top
    `EXEMPT(gnt0_data, "qualified by gnt0_valid")
    `EXEMPT(gnt1_data, "qualified by gnt1_valid")
    `EXEMPT(ring_out_data, "qualified by ring_out_valid")
`elsif LEVEL_csch_slice
    `EXEMPT(pick_data, "qualified by pick_valid")
    `EXEMPT(cfg_rdata, "qualified by cfg_ack")
`elsif LEVEL_csch_grant
    `EXEMPT(gnt0_data, "qualified by gnt0_valid")
    `EXEMPT(gnt1_data, "qualified by gnt1_valid")
    `EXEMPT(cfg_rdata, "qualified by cfg_ack")
`endif
    `EXEMPT(scan_out, "holds chain data, meaningful only while scan_en shifts")
  endtask

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
`ifdef LEVEL_csch_top
  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end
`endif

  // Both resets fall together just after power-up, are seen low by exactly
  // their minimum number of rising edges, and rise between edges. Outputs
  // are sampled three quarters into each cycle, and cycle 0 is the first
  // whose rising edge finds the reset high.
  localparam realtime RESET_FALL = 0.1ns;

  task automatic core_run();
    #(RESET_FALL) core_rst_n = 0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1;
    fork
      return_credits();
    join_none
    for (int cycle = 0; cycle < CORE_CHECK_CYCLES; cycle++) begin
      #(CORE_PERIOD / 4);
      sample_core(cycle, 0);
      @(negedge core_clk);
    end
  endtask

  // A partition gets the credits of its neighbours' buffers right after the
  // reset, as the top's merge queue (8) and grant output queues (6) return
  // them, so that its picks and grants start up under the check.
  task automatic return_credits();
`ifdef LEVEL_csch_slice
    repeat (8) @(negedge core_clk) pick_credit = 1;
    @(negedge core_clk) pick_credit = 0;
`elsif LEVEL_csch_grant
    repeat (6) @(negedge core_clk) {gnt0_credit, gnt1_credit} = 2'b11;
    @(negedge core_clk) {gnt0_credit, gnt1_credit} = 2'b00;
`endif
  endtask

  task automatic ring_run();
`ifdef LEVEL_csch_top
    #(RESET_FALL) ring_rst_n = 0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1;
    for (int cycle = 0; cycle < RING_CHECK_CYCLES; cycle++) begin
      #(RING_PERIOD / 4);
      sample_ring(cycle, 0);
      @(negedge ring_clk);
    end
`endif
  endtask

  initial begin
    sample_core(0, 1);
    sample_ring(0, 1);
    list_exempt();
    fork
      core_run();
      ring_run();
    join

    foreach (first_high[name]) begin
      $display("RESET-X %s first high in cycle %0d", name, first_high[name]);
    end
    if (unknown_samples.size() == 0) begin
      $display("RESET-X PASS %s: %0d samples over %0d core_clk cycles%s after the reset, none x or z",
               LEVEL, samples, CORE_CHECK_CYCLES,
`ifdef LEVEL_csch_top
               $sformatf(" and %0d ring_clk cycles", RING_CHECK_CYCLES)
`else
               ""
`endif
               );
    end else begin
      foreach (unknown_samples[name]) begin
        $display("RESET-X %s x or z in %0d samples", name, unknown_samples[name]);
      end
      $display("RESET-X FAIL %s: outputs x or z after the reset: %0d", LEVEL, unknown_samples.size());
    end
    $finish;
  end
endmodule
