`timescale 1ns / 1ps
// Access time of the register ring, judged from the ring ports alone
module csch_ring_timing
  import csch_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_traffic,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  localparam int DEPTH = 6;
  localparam int HISTORY = 1024;
  localparam int CASES = 4;

  // Ring position of each node, in frame order
  function automatic int position_of(int node);
    case (node)
      0: return 0;
      1: return 1;
      2: return 2;
      5: return 3;
      3: return 4;
      4: return 5;
      default: return -1;
    endcase
  endfunction

  // Bounds, in ring_clk cycles from the edge that takes the request off
  // ring_in to the edge that takes the response off ring_out
  int earliest_cycles = 12;
  int latest_extra = 0;

  // Slots. Slot s enters at ring_in on edge s and leaves at ring_out on edge
  // s + 6. A slot is judged when it leaves, so every node's take and response
  // in it is known by then.
  longint edge_count = 0;
  longint start_edge = -1;
  logic slot_valid[HISTORY];
  logic [31:0] slot_frame[HISTORY];
  logic [DEPTH-1:0] slot_busy_at[HISTORY];
  longint judged_slot = -1;

  // Accesses in flight, one a node
  bit pending[NODES];
  longint taken_slot[NODES];
  bit pending_traffic[NODES];
  bit pending_reset[NODES];

  // Measurements by node, case (read, write, abort, any access that a core
  // reset overlapped) and core traffic (none, some)
  int shortest[NODES][CASES][2];
  int longest[NODES][CASES][2];
  int count[NODES][CASES][2];
  int longest_wait = 0;
  longint checked = 0;

  // Core cycles with traffic and with the core reset low, counted on core_clk
  // and compared on ring_clk
  longint traffic_cycles = 0;
  longint reset_cycles = 0;
  longint traffic_before = 0;
  longint reset_before = 0;

  initial begin
    void'($value$plusargs("ring_earliest_cycles=%d", earliest_cycles));
    void'($value$plusargs("ring_latest_extra=%d", latest_extra));
    foreach (pending[n]) pending[n] = 0;
    foreach (count[n, c, t]) begin
      count[n][c][t] = 0;
      shortest[n][c][t] = 0;
      longest[n][c][t] = 0;
    end
  end

  always @(posedge core_clk) begin
    if (core_traffic === 1'b1) traffic_cycles <= traffic_cycles + 1;
    if (core_rst_n !== 1'b1) reset_cycles <= reset_cycles + 1;
  end

  function automatic int slot_index(longint slot);
    return int'(slot % HISTORY);
  endfunction

  function automatic bit is_request(logic [31:0] frame);
    return frame[31:28] == KIND_READ || frame[31:28] == KIND_WRITE;
  endfunction

  function automatic bit is_response(logic [31:0] frame);
    return frame[31:28] == KIND_READ_DATA || frame[31:28] == KIND_WRITE_DONE ||
           frame[31:28] == KIND_ABORT;
  endfunction

  // Which node positions found the slot occupied, from what entered and what
  // left. A request that did not leave, as itself or as busy, was taken at its
  // node, and a response that left was put in at its own node.
  function automatic void judge_slot(longint slot, logic out_valid, logic [31:0] out_frame);
    int entry;
    int take_at;
    int put_at;
    logic [DEPTH-1:0] busy_at;
    entry = slot_index(slot);
    take_at = DEPTH;
    put_at = DEPTH;

    if (slot_valid[entry] && is_request(slot_frame[entry]) &&
        position_of(slot_frame[entry][27:24]) >= 0) begin
      if (!(out_valid && (out_frame === slot_frame[entry] ||
                          out_frame === {KIND_BUSY, slot_frame[entry][27:0]}))) begin
        take_at = position_of(slot_frame[entry][27:24]);
      end
    end
    if (out_valid && is_response(out_frame) && position_of(out_frame[27:24]) >= 0 &&
        (!slot_valid[entry] || take_at < DEPTH)) begin
      put_at = position_of(out_frame[27:24]);
      if (slot_valid[entry] && put_at <= take_at) begin
        bench_error($sformatf("ring node %0d put %s into the slot of %s", out_frame[27:24],
                              frame_text(out_frame), frame_text(slot_frame[entry])));
        put_at = DEPTH;
      end
    end

    for (int p = 0; p < DEPTH; p++) begin
      if (slot_valid[entry]) busy_at[p] = p <= take_at || (put_at < p && put_at > take_at);
      else busy_at[p] = put_at < p;
    end
    slot_busy_at[entry] = busy_at;

    if (take_at < DEPTH) begin
      int node;
      node = slot_frame[entry][27:24];
      if (pending[node]) begin
        bench_error($sformatf("ring node %0d took %s while its access of slot %0d was open", node,
                              frame_text(slot_frame[entry]), taken_slot[node]));
      end
      pending[node] = 1;
      taken_slot[node] = slot;
      pending_traffic[node] = 0;
      pending_reset[node] = 0;
    end

    if (put_at < DEPTH) begin
      int node;
      node = out_frame[27:24];
      if (pending[node]) check_access(node, slot, out_frame[31:28]);
      pending[node] = 0;
    end
    judged_slot = slot;
  endfunction

  function automatic void measure(int node, int kind_case, int traffic, int cycles);
    if (count[node][kind_case][traffic] == 0 || cycles < shortest[node][kind_case][traffic]) begin
      shortest[node][kind_case][traffic] = cycles;
    end
    if (cycles > longest[node][kind_case][traffic]) longest[node][kind_case][traffic] = cycles;
    count[node][kind_case][traffic]++;
  endfunction

  // The response must take the first slot that is empty at its node from the
  // sixth slot after the request on
  function automatic void check_access(int node, longint slot, logic [3:0] kind);
    int position;
    int cycles;
    int waited;
    int limit;
    int kind_case;
    int traffic;
    position = position_of(node);
    cycles = int'(slot - taken_slot[node]) + DEPTH;
    waited = 0;
    for (longint s = taken_slot[node] + DEPTH; s < slot; s++) begin
      if (slot_busy_at[slot_index(s)][position]) waited++;
    end
    limit = 2 * DEPTH + waited + latest_extra;
    if (cycles < earliest_cycles) begin
      bench_error($sformatf("ring node %0d answered after %0d cycles, at least %0d expected", node,
                            cycles, earliest_cycles));
    end
    if (cycles > limit) begin
      bench_error($sformatf("ring node %0d answered after %0d cycles, at most %0d expected (%0d slots taken)",
                            node, cycles, limit, waited));
    end
    checked++;
    if (cycles - 2 * DEPTH > longest_wait) longest_wait = cycles - 2 * DEPTH;

    kind_case = kind == KIND_READ_DATA ? 0 : kind == KIND_WRITE_DONE ? 1 : 2;
    traffic = pending_traffic[node] ? 1 : 0;
    measure(node, kind_case, traffic, cycles);
    if (pending_reset[node]) measure(node, 3, traffic, cycles);
  endfunction

  always @(posedge ring_clk) begin
    bit sampled_traffic;
    bit sampled_reset;
    edge_count++;
    sampled_traffic = traffic_cycles != traffic_before;
    sampled_reset = reset_cycles != reset_before;
    traffic_before = traffic_cycles;
    reset_before = reset_cycles;

    // A ring reset loses the frames in the nodes, so judging starts again with
    // the slots that enter after it
    if (ring_rst_n !== 1'b1) begin
      start_edge = -1;
      foreach (pending[n]) pending[n] = 0;
    end else begin
      if (start_edge < 0) start_edge = edge_count + 4;
      slot_valid[slot_index(edge_count)] = ring_in_valid === 1'b1;
      slot_frame[slot_index(edge_count)] = ring_in_data;
      if (edge_count - DEPTH >= start_edge) begin
        judge_slot(edge_count - DEPTH, ring_out_valid === 1'b1, ring_out_data);
      end
    end

    foreach (pending[n]) begin
      if (pending[n]) begin
        if (sampled_traffic) pending_traffic[n] = 1;
        if (sampled_reset) pending_reset[n] = 1;
      end
    end
  end

  function automatic void report();
    string text;
    string names[CASES];
    string traffic_names[2];
    names = '{"read", "write", "abort", "across reset"};
    traffic_names = '{"", " with traffic"};
    $display("NOTE ring accesses timed %0d, longest wait for a slot %0d cycles", checked,
             longest_wait);
    for (int n = 0; n < NODES; n++) begin
      text = "";
      for (int c = 0; c < CASES; c++) begin
        for (int t = 0; t < 2; t++) begin
          if (count[n][c][t] > 0) begin
            text = {text, $sformatf(", %s%s %0d to %0d (%0d)", names[c], traffic_names[t],
                                    shortest[n][c][t], longest[n][c][t], count[n][c][t])};
          end
        end
      end
      if (text != "") $display("NOTE ring node %0d cycles%s", n, text);
    end
  endfunction

endmodule
