`timescale 1ns / 1ps
// Scan shift of a level's netlist, recorded cycle by cycle for the chain check
module scan_flush_tb;
  `include "gate_dut.svh"

  // Both clocks shift at 100 MHz.
  localparam realtime HALF_PERIOD = 5ns;

  // Each chain gets a pseudo-random stream of its own (xorshift32), so that
  // its delay and polarity have exactly one fit and a chain that shows a
  // neighbour's stream can't pass.
  logic [31:0] stream [SCAN_CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic drive_next();
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      stream[chain] = next_state(stream[chain]);
      scan_in[chain] = stream[chain][31];
    end
  endtask

  always #(HALF_PERIOD) core_clk = ~core_clk;
`ifdef LEVEL_csch_top
  always @(core_clk) ring_clk = core_clk;
`endif

  int unsigned shift_cycles;

  initial begin
    if (!$value$plusargs("shift_cycles=%d", shift_cycles) || shift_cycles == 0) begin
      $fatal(1, "give the shift length as +shift_cycles=N");
    end
`ifdef LEVEL_csch_top
    test_mode = 1;
`endif
    scan_en = 1;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      stream[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
    end

    // Line of cycle n: scan_in driven before rising edge n + 1, scan_out seen
    // after rising edge n
    drive_next();
    $display("SHIFT 0 %b %b", scan_in, scan_out);
    for (int cycle = 1; cycle <= shift_cycles; cycle++) begin
      @(negedge core_clk);
      drive_next();
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SHIFT END %0d", shift_cycles);
    $finish;
  end
endmodule
