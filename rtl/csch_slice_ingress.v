// Report ingress. The enqueue stream and the two occupancy streams each fill
// an input buffer of four entries, and the twelve entries together form the
// per-bank report queues. Each cycle the oldest entry whose bank has the
// parity of the next slot is offered for issue, whatever bank or stream the
// older entries wait for. An age matrix keeps the order across streams.
module csch_slice_ingress #(
  parameter DESTS_PER_SLICE = 1024
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        sweeping,

  input  wire        enq_valid,
  input  wire [25:0] enq_data,
  output wire        enq_credit,
  input  wire        occ0_valid,
  input  wire [41:0] occ0_data,
  output wire        occ0_credit,
  input  wire        occ1_valid,
  input  wire [41:0] occ1_data,
  output wire        occ1_credit,

  // Slot being decided this cycle
  input  wire        slot_parity,
  input  wire        slot_held,
  input  wire        pick_takes_slot,

  output wire        report_ready,
  output wire        report_is_occupancy,
  output wire [9:0]  report_index,
  output wire [31:0] report_payload,

  output wire [1:0]  reports_waiting,
  output wire [1:0]  invalid_reports
);

  localparam COUNT = 12;

  // Input buffers (entries 0-3 enqueue, 4-7 stream 0, 8-11 stream 1)
  wire [COUNT-1:0]  usable;
  wire [COUNT-1:0]  allocate;
  wire [COUNT-1:0]  taken;
  wire [10*COUNT-1:0] index;
  wire [63:0]       enq_payload;
  wire [127:0]      occ0_payload;
  wire [127:0]      occ1_payload;
  wire              enq_dropped;
  wire              occ0_dropped;
  wire              occ1_dropped;

  csch_slice_report_buffer #(
    .PAYLOAD         (16),
    .DESTS_PER_SLICE (DESTS_PER_SLICE)
  ) u_enq (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .sweeping (sweeping),
    .in_valid (enq_valid),
    .in_data  (enq_data),
    .credit   (enq_credit),
    .usable   (usable[3:0]),
    .index    (index[39:0]),
    .payload  (enq_payload),
    .allocate (allocate[3:0]),
    .taken    (taken[3:0]),
    .dropped  (enq_dropped)
  );

  csch_slice_report_buffer #(
    .PAYLOAD         (32),
    .DESTS_PER_SLICE (DESTS_PER_SLICE)
  ) u_occ0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .sweeping (sweeping),
    .in_valid (occ0_valid),
    .in_data  (occ0_data),
    .credit   (occ0_credit),
    .usable   (usable[7:4]),
    .index    (index[79:40]),
    .payload  (occ0_payload),
    .allocate (allocate[7:4]),
    .taken    (taken[7:4]),
    .dropped  (occ0_dropped)
  );

  csch_slice_report_buffer #(
    .PAYLOAD         (32),
    .DESTS_PER_SLICE (DESTS_PER_SLICE)
  ) u_occ1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .sweeping (sweeping),
    .in_valid (occ1_valid),
    .in_data  (occ1_data),
    .credit   (occ1_credit),
    .usable   (usable[11:8]),
    .index    (index[119:80]),
    .payload  (occ1_payload),
    .allocate (allocate[11:8]),
    .taken    (taken[11:8]),
    .dropped  (occ1_dropped)
  );

  assign invalid_reports = {1'b0, enq_dropped} + {1'b0, occ0_dropped} + {1'b0, occ1_dropped};

  // Age matrix, upper triangle. older[i][j] (i < j) is set while entry i
  // arrived before entry j. Entries written in the same cycle count as older
  // in stream order.
  reg [COUNT-1:0] older [0:COUNT-1];

  integer r;
  integer c;

  always @(posedge clk) begin
    for (r = 0; r < COUNT; r = r + 1) begin
      for (c = 0; c < COUNT; c = c + 1) begin
        if (c > r) begin
          if (!rst_n) begin
            older[r][c] <= 1'b0;
          end else begin
            older[r][c] <= allocate[c] | (older[r][c] & ~allocate[r]);
          end
        end
      end
    end
  end

  // Candidates for the slot
  wire [COUNT-1:0] candidate;
  wire [COUNT-1:0] oldest;

  genvar i;
  genvar j;
  generate
    for (i = 0; i < COUNT; i = i + 1) begin : g_candidate
      assign candidate[i] = usable[i] & (index[10*i] == slot_parity);
    end

    for (i = 0; i < COUNT; i = i + 1) begin : g_oldest
      wire [COUNT-1:0] beaten;

      for (j = 0; j < COUNT; j = j + 1) begin : g_pair
        if (j < i) begin : g_before
          assign beaten[j] = candidate[j] & older[j][i];
        end else if (j > i) begin : g_after
          assign beaten[j] = candidate[j] & ~older[i][j];
        end else begin : g_self
          assign beaten[j] = 1'b0;
        end
      end

      assign oldest[i] = candidate[i] & ~(|beaten);
    end
  endgenerate

  assign report_ready = |candidate;
  assign taken = oldest & {COUNT{~pick_takes_slot}};
  assign report_is_occupancy = |oldest[11:4];

  // Selected entry
  reg [9:0]  selected_index;
  reg [31:0] selected_payload;
  integer e;

  always @(*) begin
    selected_index = 10'd0;
    selected_payload = 32'd0;
    for (e = 0; e < COUNT; e = e + 1) begin
      if (oldest[e]) begin
        selected_index = selected_index | index[10*e +: 10];
      end
    end
    for (e = 0; e < 4; e = e + 1) begin
      if (oldest[e]) begin
        selected_payload = selected_payload | {16'd0, enq_payload[16*e +: 16]};
      end
      if (oldest[4+e]) begin
        selected_payload = selected_payload | occ0_payload[32*e +: 32];
      end
      if (oldest[8+e]) begin
        selected_payload = selected_payload | occ1_payload[32*e +: 32];
      end
    end
  end

  assign report_index = selected_index;
  assign report_payload = selected_payload;

  // Reports still waiting after this cycle's issue. Only a held pick can take
  // the slot in a cycle where a new pick starts, so the mask sees the entry
  // that issues now as gone.
  wire [COUNT-1:0] even_entries;
  wire [COUNT-1:0] odd_entries;
  wire             even_any;
  wire             odd_any;
  reg              even_two;
  reg              odd_two;
  reg              even_seen;
  reg              odd_seen;

  generate
    for (i = 0; i < COUNT; i = i + 1) begin : g_parity
      assign even_entries[i] = usable[i] & ~index[10*i];
      assign odd_entries[i] = usable[i] & index[10*i];
    end
  endgenerate

  assign even_any = |even_entries;
  assign odd_any = |odd_entries;

  always @(*) begin
    even_seen = 1'b0;
    odd_seen = 1'b0;
    even_two = 1'b0;
    odd_two = 1'b0;
    for (e = 0; e < COUNT; e = e + 1) begin
      even_two = even_two | (even_seen & even_entries[e]);
      odd_two = odd_two | (odd_seen & odd_entries[e]);
      even_seen = even_seen | even_entries[e];
      odd_seen = odd_seen | odd_entries[e];
    end
  end

  assign reports_waiting[0] = slot_parity ? even_any : (slot_held ? even_any : even_two);
  assign reports_waiting[1] = slot_parity ? (slot_held ? odd_any : odd_two) : odd_any;

endmodule
