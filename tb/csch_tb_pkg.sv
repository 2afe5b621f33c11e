// Definitions and reporting common to the CSCH testbench
package csch_tb_pkg;

  localparam int SLICES = 4;
  localparam int INDEX_SPAN = 1024;
  localparam int DEST_SPAN = 4096;
  localparam int PLANES = 16;
  localparam int MAX_WINDOW = 64;
  localparam int REPORT_RULE_CYCLES = 16;

  // DESTS_PER_SLICE is 768 at least, so local indices below this are always valid
  localparam int SAFE_INDEX_LIMIT = 768;

  // Ring frame kinds
  localparam logic [3:0] KIND_READ = 4'd1;
  localparam logic [3:0] KIND_WRITE = 4'd2;
  localparam logic [3:0] KIND_READ_DATA = 4'd9;
  localparam logic [3:0] KIND_WRITE_DONE = 4'd10;
  localparam logic [3:0] KIND_ABORT = 4'd11;
  localparam logic [3:0] KIND_BUSY = 4'd12;

  // Ring nodes
  localparam int NODE_TOP = 0;
  localparam int NODE_GRANT = 5;
  localparam int NODES = 6;

  // Top registers
  localparam logic [7:0] TOP_ID = 8'h00;
  localparam logic [7:0] TOP_STATUS = 8'h01;
  localparam logic [7:0] TOP_ENQ_DROPPED = 8'h02;
  localparam logic [7:0] TOP_OCC_DROPPED = 8'h03;
  localparam logic [15:0] ID_VALUE = 16'h5C01;

  // Slice registers
  localparam logic [7:0] SLICE_BOUND = 8'h00;
  localparam logic [7:0] SLICE_CONTROL = 8'h01;
  localparam logic [7:0] SLICE_STATUS = 8'h02;
  localparam logic [7:0] SLICE_GRANTED_CELLS = 8'h03;
  localparam logic [7:0] SLICE_PICKS = 8'h04;
  localparam logic [7:0] SLICE_ENQ_REPORTS = 8'h05;
  localparam logic [7:0] SLICE_OCC_REPORTS = 8'h06;
  localparam logic [7:0] SLICE_INVALID_REPORTS = 8'h07;

  // Grant partition registers
  localparam logic [7:0] GRANT_DRAIN = 8'h00;
  localparam logic [7:0] GRANT_PLANE_DISABLE = 8'h10;
  localparam logic [7:0] GRANT_STATUS = 8'h11;
  localparam logic [7:0] GRANT_SLICE_CELLS = 8'h12;
  localparam logic [7:0] GRANT_LANE0_GRANTS = 8'h16;
  localparam logic [7:0] GRANT_LANE1_GRANTS = 8'h17;
  localparam logic [7:0] GRANT_LOAD = 8'h20;
  localparam logic [15:0] DRAIN_RESET = 16'h0080;

  // Reporting
  longint cycle_now = 0;
  int error_count = 0;
  int error_print_limit = 30;

  function automatic void bench_error(string text);
    error_count++;
    if (error_count <= error_print_limit) begin
      $display("ERROR cycle %0d: %s", cycle_now, text);
    end
  endfunction

  function automatic void bench_note(string text);
    $display("NOTE cycle %0d: %s", cycle_now, text);
  endfunction

  // The bench keeps its own generator so that a seed gives the same traffic in
  // every simulator, and gate-level runs that scramble $urandom change nothing.
  // The processes that draw from it run in a fixed order at each clock edge
  // (csch_tb's block for the core edge, and the ring master's), so the draws
  // come in the same order everywhere.
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    if (random_state == 0) random_state = 1;
  endfunction

  // The generator started again from a seed, for a phase that must draw the
  // same numbers in whichever run it stands
  function automatic void random_restart(int unsigned seed);
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  // Uniform in 0 .. span-1
  function automatic int random_below(int span);
    if (span <= 1) return 0;
    return int'(random_word() % span);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  // (a - b) mod 2^16 in 1 .. 32767
  function automatic bit newer16(logic [15:0] a, logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return difference != 0 && difference[15] == 1'b0;
  endfunction

  function automatic logic [39:0] enqueue_word(int dest, int cells, int reserved = 0);
    return {12'(reserved), 16'(cells), 12'(dest)};
  endfunction

  function automatic logic [47:0] occupancy_word(int dest, int arrived, int released,
                                                 int reserved = 0);
    return {4'(reserved), 16'(released), 16'(arrived), 12'(dest)};
  endfunction

  function automatic logic [31:0] frame_word(logic [3:0] kind, int node, logic [7:0] addr,
                                             logic [15:0] data);
    return {kind, 4'(node), addr, data};
  endfunction

  function automatic string frame_text(logic [31:0] frame);
    return $sformatf("kind %0d node %0d addr 0x%02h data 0x%04h", frame[31:28], frame[27:24],
                     frame[23:16], frame[15:0]);
  endfunction

  function automatic int slice_node(int slice);
    return slice + 1;
  endfunction

  function automatic int make_dest(int slice, int index);
    return slice * INDEX_SPAN + index;
  endfunction

endpackage
