`timescale 1ns / 1ps
// Register ring master of the CSCH testbench
module csch_ring_master
  import csch_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  localparam int IDLE = 0;
  localparam int QUEUED = 1;
  localparam int HELD = 2;
  localparam int SENT = 3;
  localparam int DONE = 4;

  localparam int PASS_EDGES = 7;
  localparam int ANSWER_EDGES = 400;

  typedef struct {
    logic [31:0] frame;
    logic [31:0] expected;
    longint exit_edge;
    int tracked_node;
  } raw_frame_t;

  // One access a node
  int state[NODES];
  logic [31:0] request[NODES];
  longint sent_edge[NODES];
  realtime sent_time[NODES];
  longint resend_edge[NODES];
  logic [3:0] answer_kind[NODES];
  logic [15:0] answer_data[NODES];
  realtime answer_time[NODES];

  raw_frame_t send_queue[$];
  raw_frame_t in_flight[$];

  longint edge_count = 0;
  int edges_released = 0;
  int edges_in_reset = 0;
  bit started = 0;
  int next_node = 0;

  longint busy_frames = 0;
  longint aborts = 0;
  longint answers = 0;
  longint passed_frames = 0;
  longint lost_accesses = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 32'h0;
    for (int n = 0; n < NODES; n++) begin
      state[n] = IDLE;
      request[n] = 32'h0;
      sent_edge[n] = 0;
      sent_time[n] = 0.0;
      resend_edge[n] = 0;
      answer_kind[n] = 4'h0;
      answer_data[n] = 16'h0;
      answer_time[n] = 0.0;
    end
  end

  // Accesses, called from the test
  task automatic access(input int node, input bit write, input logic [7:0] addr,
                        input logic [15:0] data, output logic [3:0] kind,
                        output logic [15:0] read_data);
    while (state[node] != IDLE) @(posedge ring_clk);
    request[node] = frame_word(write ? KIND_WRITE : KIND_READ, node, addr, write ? data : 16'h0);
    resend_edge[node] = 0;
    state[node] = QUEUED;
    while (state[node] != DONE) @(posedge ring_clk);
    kind = answer_kind[node];
    read_data = answer_data[node];
    state[node] = IDLE;
  endtask

  // A request followed in the next slot by a second frame for the same node,
  // which must come back marked busy
  task automatic access_with_follower(input logic [31:0] first, input logic [31:0] second,
                                      output logic [3:0] kind, output logic [15:0] read_data);
    int node;
    logic [31:0] bounced;
    node = first[27:24];
    while (state[node] != IDLE) @(posedge ring_clk);
    request[node] = first;
    state[node] = HELD;
    bounced = {KIND_BUSY, second[27:0]};
    send_queue.push_back('{first, 32'h0, 0, node});
    send_queue.push_back('{second, bounced, 0, -1});
    while (state[node] != DONE) @(posedge ring_clk);
    kind = answer_kind[node];
    read_data = answer_data[node];
    state[node] = IDLE;
  endtask

  // A frame that no node takes
  task automatic send_passing(input logic [31:0] frame);
    send_queue.push_back('{frame, frame, 0, -1});
  endtask

  function bit quiet();
    if (send_queue.size() > 0 || in_flight.size() > 0) return 0;
    foreach (state[n]) if (state[n] != IDLE) return 0;
    return 1;
  endfunction

  function void lose_accesses();
    for (int n = 0; n < NODES; n++) begin
      if (state[n] == SENT) begin
        state[n] = QUEUED;
        resend_edge[n] = 0;
        lost_accesses++;
      end
    end
    in_flight.delete();
  endfunction

  function void answer(int node, logic [3:0] kind, logic [15:0] data);
    answer_kind[node] = kind;
    answer_data[node] = data;
    answer_time[node] = $realtime;
    state[node] = DONE;
    answers++;
  endfunction

  function void take_frame(logic [31:0] frame);
    logic [3:0] kind;
    int node;
    kind = frame[31:28];
    node = frame[27:24];

    if (in_flight.size() > 0 && in_flight[0].exit_edge == edge_count) begin
      raw_frame_t expected;
      expected = in_flight.pop_front();
      if (frame !== expected.expected) begin
        bench_error($sformatf("ring frame sent as %s left as %s, expected %s",
                              frame_text(expected.frame), frame_text(frame),
                              frame_text(expected.expected)));
      end
      if (kind == KIND_BUSY) busy_frames++;
      else passed_frames++;
      return;
    end

    if (node < NODES && (kind == KIND_READ_DATA || kind == KIND_WRITE_DONE ||
                         kind == KIND_ABORT)) begin
      if (state[node] != SENT || frame[23:16] != request[node][23:16]) begin
        bench_error($sformatf("ring answer %s matches no access in flight", frame_text(frame)));
      end else if (kind == KIND_READ_DATA && request[node][31:28] != KIND_READ) begin
        bench_error($sformatf("ring answer %s to a write", frame_text(frame)));
      end else if (kind == KIND_WRITE_DONE && (request[node][31:28] != KIND_WRITE ||
                                               frame[15:0] != request[node][15:0])) begin
        bench_error($sformatf("ring answer %s to %s", frame_text(frame),
                              frame_text(request[node])));
      end else begin
        if (kind == KIND_ABORT) aborts++;
        answer(node, kind, frame[15:0]);
      end
      return;
    end

    if (node < NODES && kind == KIND_BUSY) begin
      if (state[node] == SENT && frame[27:0] == request[node][27:0]) begin
        busy_frames++;
        state[node] = QUEUED;
        resend_edge[node] = edge_count + random_range(2, 10);
      end else begin
        bench_error($sformatf("busy frame %s matches no access in flight", frame_text(frame)));
      end
      return;
    end

    bench_error($sformatf("unexpected ring frame %s", frame_text(frame)));
  endfunction

  // The frames of a ring edge, after the test's processes that wake on the
  // same edge (the first #0), and after the core edge's drivers when a core
  // edge falls at the same time (the second), since all of them draw from
  // the bench's one generator
  always @(posedge ring_clk) begin
    bit can_send;
    #0;
    #0;
    edge_count++;

    // Reset: frames in the nodes are lost, and no node takes one before the
    // fifth edge after release, so the first frame is driven at the fourth.
    // Frames may still leave in the first edges, before the reset reaches the nodes.
    if (!ring_rst_n) begin
      edges_released = 0;
      edges_in_reset++;
      if (edges_in_reset == 5) lose_accesses();
    end else begin
      if (edges_in_reset > 0) begin
        if (started && edges_in_reset < 5) lose_accesses();
        started = 1;
      end
      edges_in_reset = 0;
      if (edges_released < 1000) edges_released++;
    end

    // Frames leaving the ring. At power-on the nodes hold whatever state they
    // started in until the reset reaches them at the fourth edge, so a short
    // power-on reset is judged from the fifth edge only.
    if (started && edge_count >= 5) begin
      if ($isunknown(ring_out_valid)) begin
        bench_error("ring_out_valid is unknown");
      end else if (ring_out_valid) begin
        if (edges_in_reset >= 5) begin
          bench_error($sformatf("ring frame %s left during the ring reset",
                                frame_text(ring_out_data)));
        end else if ($isunknown(ring_out_data)) begin
          bench_error("ring_out_data is unknown in a valid slot");
        end else begin
          take_frame(ring_out_data);
        end
      end
    end

    while (in_flight.size() > 0 && in_flight[0].exit_edge < edge_count) begin
      bench_error($sformatf("ring frame %s did not leave %0d cycles after it entered",
                            frame_text(in_flight[0].frame), PASS_EDGES - 1));
      void'(in_flight.pop_front());
    end

    for (int n = 0; n < NODES; n++) begin
      if (state[n] == SENT && edge_count - sent_edge[n] > ANSWER_EDGES) begin
        bench_error($sformatf("no answer to ring access %s", frame_text(request[n])));
        answer(n, 4'h0, 16'h0);
      end
    end

    // Next slot
    can_send = ring_rst_n && edges_released >= 4;
    if (can_send && send_queue.size() > 0) begin
      raw_frame_t entry;
      entry = send_queue.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data <= entry.frame;
      if (entry.tracked_node >= 0) begin
        state[entry.tracked_node] = SENT;
        sent_edge[entry.tracked_node] = edge_count;
        sent_time[entry.tracked_node] = $realtime;
      end else begin
        entry.exit_edge = edge_count + PASS_EDGES;
        in_flight.push_back(entry);
      end
    end else begin
      int chosen;
      chosen = -1;
      if (can_send) begin
        for (int i = 0; i < NODES; i++) begin
          int n;
          n = (next_node + i) % NODES;
          if (chosen < 0 && state[n] == QUEUED && edge_count >= resend_edge[n]) chosen = n;
        end
      end
      if (chosen >= 0) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= request[chosen];
        state[chosen] = SENT;
        sent_edge[chosen] = edge_count;
        sent_time[chosen] = $realtime;
        next_node = (chosen + 1) % NODES;
      end else begin
        // Empty slots carry noise, which no node may take for a frame
        ring_in_valid <= 1'b0;
        ring_in_data <= random_word();
      end
    end
  end

endmodule
