// Input stage of one report stream. Reports are registered at the pins into three entries,
// and from there each slice takes its oldest entry whenever its distribution queue has room,
// so a slice whose queue is full holds up only its own reports. Ready is registered and
// asks for one free entry, which keeps the other slices at full rate behind one blocked report.
module csch_top_report_in #(
  parameter DATA_WIDTH = 40,
  parameter RESERVED_LSB = 28
) (
  input  wire                              clk,
  input  wire                              rst_n,
  input  wire                              scan_en,
  input  wire                              open,
  input  wire                              port_valid,
  output reg                               port_ready,
  input  wire [DATA_WIDTH-1:0]             port_data,
  input  wire [3:0]                        room,
  output wire [3:0]                        slice_valid,
  output wire [4*(RESERVED_LSB-2)-1:0]     slice_data,
  output reg                               dropped
);

  localparam PAYLOAD_WIDTH = RESERVED_LSB - 2;

  // Port decode, where a report with a non-zero reserved field is taken and dropped
  wire                     accept = port_valid && port_ready;
  wire                     reserved_set = |port_data[DATA_WIDTH-1:RESERVED_LSB];
  wire                     store = accept && !reserved_set;
  wire [1:0]               port_slice = port_data[11:10];
  wire [PAYLOAD_WIDTH-1:0] port_payload = {port_data[RESERVED_LSB-1:12], port_data[9:0]};

  reg  [2:0]               entry_valid;
  reg  [1:0]               entry_slice [0:2];
  wire [PAYLOAD_WIDTH-1:0] entry_payload [0:2];

  // Age order: older_a_b is set when entry a was stored before entry b.
  reg                      older_0_1;
  reg                      older_0_2;
  reg                      older_1_2;

  // Oldest entry of each slice among those held before the last edge, one-hot, and the
  // entry stored on the last edge. Both are registers, so that neither the pins nor the
  // age compare lie on the long path to the distribution queues.
  reg  [2:0]               oldest [0:3];
  reg  [2:0]               fresh;

  // Free entry for the next report, lowest first
  wire [2:0] first_free;
  wire [2:0] allocate;

  assign first_free[0] = !entry_valid[0];
  assign first_free[1] = entry_valid[0] && !entry_valid[1];
  assign first_free[2] = entry_valid[0] && entry_valid[1] && !entry_valid[2];
  assign allocate = {3{store}} & first_free;

  // Entry that each slice sends next (the fresh entry is the youngest)
  wire [2:0] chosen [0:3];
  wire [2:0] leave;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_choose
      wire [2:0] match = {entry_slice[2] == k, entry_slice[1] == k, entry_slice[0] == k};

      assign chosen[k] = (|oldest[k]) ? oldest[k] : (fresh & match);
    end
  endgenerate

  assign leave[0] = |({chosen[3][0], chosen[2][0], chosen[1][0], chosen[0][0]} & room);
  assign leave[1] = |({chosen[3][1], chosen[2][1], chosen[1][1], chosen[0][1]} & room);
  assign leave[2] = |({chosen[3][2], chosen[2][2], chosen[1][2], chosen[0][2]} & room);

  // Next state. Ages change only where an entry is stored.
  wire [2:0] staying = entry_valid & ~leave;
  wire [2:0] valid_next = staying | allocate;
  wire [1:0] slice_next [0:2];
  wire       older_0_1_next = allocate[1] || (older_0_1 && !allocate[0]);
  wire       older_0_2_next = allocate[2] || (older_0_2 && !allocate[0]);
  wire       older_1_2_next = allocate[2] || (older_1_2 && !allocate[1]);

  // A free entry loads whatever is on the pins, and its valid bit decides whether it counts.
  assign slice_next[0] = entry_valid[0] ? entry_slice[0] : port_slice;
  assign slice_next[1] = entry_valid[1] ? entry_slice[1] : port_slice;
  assign slice_next[2] = entry_valid[2] ? entry_slice[2] : port_slice;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_slice
      wire [2:0] wants;
      wire [2:0] oldest_next;

      assign wants[0] = staying[0] && entry_slice[0] == k;
      assign wants[1] = staying[1] && entry_slice[1] == k;
      assign wants[2] = staying[2] && entry_slice[2] == k;

      assign oldest_next[0] = wants[0] && (!wants[1] || older_0_1) && (!wants[2] || older_0_2);
      assign oldest_next[1] = wants[1] && (!wants[0] || !older_0_1) && (!wants[2] || older_1_2);
      assign oldest_next[2] = wants[2] && (!wants[0] || !older_0_2) && (!wants[1] || !older_1_2);

      always @(posedge clk) begin
        if (!rst_n) begin
          oldest[k] <= 3'b000;
        end else begin
          oldest[k] <= oldest_next;
        end
      end

      assign slice_valid[k] = room[k] && (|chosen[k]);
      assign slice_data[k*PAYLOAD_WIDTH +: PAYLOAD_WIDTH] =
          ({PAYLOAD_WIDTH{chosen[k][0]}} & entry_payload[0]) |
          ({PAYLOAD_WIDTH{chosen[k][1]}} & entry_payload[1]) |
          ({PAYLOAD_WIDTH{chosen[k][2]}} & entry_payload[2]);
    end
  endgenerate

  // Entry state, age and ready
  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 3'b000;
      fresh <= 3'b000;
      entry_slice[0] <= 2'd0;
      entry_slice[1] <= 2'd0;
      entry_slice[2] <= 2'd0;
      older_0_1 <= 1'b0;
      older_0_2 <= 1'b0;
      older_1_2 <= 1'b0;
      port_ready <= 1'b0;
      dropped <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      fresh <= allocate;
      entry_slice[0] <= slice_next[0];
      entry_slice[1] <= slice_next[1];
      entry_slice[2] <= slice_next[2];
      older_0_1 <= older_0_1_next;
      older_0_2 <= older_0_2_next;
      older_1_2 <= older_1_2_next;
      port_ready <= open && valid_next != 3'b111;
      dropped <= accept && reserved_set;
    end
  end

  // Entry payloads
  genvar i;
  generate
    for (i = 0; i < 3; i = i + 1) begin : g_entry
      wire                     entry_clk;
      reg  [PAYLOAD_WIDTH-1:0] value;

      csch_clock_gate u_gate (
        .clk         (clk),
        .enable      (port_valid && first_free[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        value <= port_payload;
      end

      assign entry_payload[i] = value;
    end
  endgenerate

endmodule
