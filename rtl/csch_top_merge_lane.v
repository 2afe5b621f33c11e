// Merge of two slices' picks onto one grant lane. The lane port cycles alternate between the
// slices (the lane's even slice in odd cycles, its odd slice in even cycles), so they never
// compete. A pick goes straight into the lane register when its slot is next and the lane
// holds a credit, and waits in its slice's queue of eight otherwise.
module csch_top_merge_lane #(
  parameter LANE = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [1:0]  pick_valid,
  input  wire [33:0] pick_data,
  output wire [1:0]  pick_credit,
  output reg         lane_valid,
  output reg  [18:0] lane_data,
  input  wire        lane_credit,
  output reg         opened
);

  localparam [0:0] LANE_BIT = LANE;

  // Cycle parity, 0 in the first cycle out of reset
  reg cycle_odd;

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle_odd <= 1'b0;
    end else begin
      cycle_odd <= !cycle_odd;
    end
  end

  // The lane register loaded on an even edge is on the lane port in an odd cycle.
  wire [1:0] owner = {cycle_odd, !cycle_odd};

  reg  [5:0] credits;
  reg        have_credit;

  wire [1:0]  empty;
  wire [1:0]  send;
  wire [16:0] source [0:1];
  reg  [1:0]  sent;

  // Slice queues
  genvar j;
  generate
    for (j = 0; j < 2; j = j + 1) begin : g_slice
      wire [16:0] head_data;
      wire [16:0] pick = pick_data[j*17 +: 17];

      assign send[j] = owner[j] && have_credit && (!empty[j] || pick_valid[j]);
      assign source[j] = empty[j] ? pick : head_data;

      csch_top_fifo #(
        .WIDTH (17),
        .DEPTH (8)
      ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (pick_valid[j] && !(send[j] && empty[j])),
        .push_data (pick),
        .pop       (send[j] && !empty[j]),
        .head_data (head_data),
        .empty     (empty[j]),
        /* verilator lint_off PINCONNECTEMPTY */
        .full      ()
        /* verilator lint_on PINCONNECTEMPTY */
      );

      // The credit goes back one cycle after the pick leaves, which puts it on the slice
      // port two cycles after a pick that goes straight through.
      csch_top_credit_return #(
        .INITIAL (8)
      ) u_credit (
        .clk    (clk),
        .rst_n  (rst_n),
        .freed  (sent[j]),
        .credit (pick_credit[j])
      );
    end
  endgenerate

  // Lane credits and state
  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= 6'd0;
      have_credit <= 1'b0;
      opened <= 1'b0;
      lane_valid <= 1'b0;
      sent <= 2'b00;
    end else begin
      case ({lane_credit, |send})
        2'b10: credits <= credits + 1'b1;
        2'b01: credits <= credits - 1'b1;
        default: credits <= credits;
      endcase
      have_credit <= lane_credit || ((|send) ? |credits[5:1] : have_credit);
      opened <= opened || lane_credit;
      lane_valid <= |send;
      sent <= send;
    end
  end

  // Lane register, {window, dest}
  wire        lane_clk;
  wire [16:0] chosen = send[1] ? source[1] : source[0];

  csch_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (|send),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always @(posedge lane_clk) begin
    lane_data <= {chosen[16:10], LANE_BIT, send[1], chosen[9:0]};
  end

endmodule
