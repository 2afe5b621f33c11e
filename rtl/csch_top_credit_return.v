// Credit pulses of a receiving buffer: its initial credits after reset, then one per freed entry
module csch_top_credit_return #(
  parameter INITIAL = 8
) (
  input  wire clk,
  input  wire rst_n,
  input  wire freed,
  output reg  credit
);

  localparam PENDING_WIDTH = $clog2(INITIAL + 1);
  localparam [PENDING_WIDTH-1:0] INITIAL_PENDING = INITIAL;

  reg  [PENDING_WIDTH-1:0] pending;
  wire                     owed = pending != {PENDING_WIDTH{1'b0}};

  // A freed entry in a cycle that already sends an initial credit stays owed.
  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= INITIAL_PENDING;
      credit <= 1'b0;
    end else begin
      credit <= owed || freed;
      if (owed && !freed) begin
        pending <= pending - 1'b1;
      end
    end
  end

endmodule
