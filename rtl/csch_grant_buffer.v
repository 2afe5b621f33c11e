// Grant output buffer of one lane. A new grant goes straight to the output
// register when no older grant waits and a credit toward the top is held, and
// waits in the queue otherwise. The lane's credits are returned to the merge,
// one a cycle, first for every entry after the sweep and then for every grant
// that leaves.
module csch_grant_buffer (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        scan_en,
  input  wire        sweep_active,

  input  wire        grant_valid,
  input  wire [38:0] grant,

  output reg         lane_credit,

  output reg         gnt_valid,
  output wire [63:0] gnt_data,
  input  wire        gnt_credit
);

  // Covers the lane's credit round trip of five cycles with one to spare
  localparam [2:0] DEPTH = 3'd6;

  // Credits toward the top
  reg       credit_returned;
  reg [2:0] credits;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= gnt_credit;
    end
  end

  // Queue
  reg  [2:0]  head;
  reg  [2:0]  tail;
  reg  [2:0]  waiting;
  wire [38:0] entry_at_head [0:DEPTH - 1];

  wire queued = waiting != 3'd0;
  wire send = (queued | grant_valid) & (credits != 3'd0 | credit_returned);
  wire push = grant_valid & (queued | ~send);
  wire pop = queued & send;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      credits <= 3'd0;
      head <= 3'd0;
      tail <= 3'd0;
      waiting <= 3'd0;
    end else begin
      credits <= credits + {2'd0, credit_returned} - {2'd0, send};
      waiting <= waiting + {2'd0, push} - {2'd0, pop};
      if (push) begin
        tail <= (tail == DEPTH - 3'd1) ? 3'd0 : tail + 3'd1;
      end
      if (pop) begin
        head <= (head == DEPTH - 3'd1) ? 3'd0 : head + 3'd1;
      end
    end
  end

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : slot
      reg  [38:0] held;
      wire        gated_clock;

      csch_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (push & (tail == e)),
        .test_enable (scan_en),
        .gated_clk   (gated_clock)
      );

      always @(posedge gated_clock) begin
        held <= grant;
      end

      assign entry_at_head[e] = held & {39{head == e}};
    end
  endgenerate

  // Output register
  reg  [38:0] head_entry;
  reg  [38:0] outgoing;
  wire        output_gated_clock;
  integer     i;

  always @(*) begin
    head_entry = 39'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      head_entry = head_entry | entry_at_head[i];
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      gnt_valid <= 1'b0;
    end else begin
      gnt_valid <= send;
    end
  end

  csch_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_gated_clock)
  );

  always @(posedge output_gated_clock) begin
    outgoing <= queued ? head_entry : grant;
  end

  assign gnt_data = {25'd0, outgoing};

  // Lane credits, owed for every entry after a reset
  reg  [2:0] owed;
  wire [2:0] owed_now = owed + {2'd0, send};
  wire       return_credit = ~sweep_active & (owed_now != 3'd0);

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      owed <= DEPTH;
      lane_credit <= 1'b0;
    end else begin
      owed <= owed_now - {2'd0, return_credit};
      lane_credit <= return_credit;
    end
  end

endmodule
