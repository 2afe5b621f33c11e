// Pick port. It registers the picks out and the merge queue's credits, and
// starts a pick only while the picks started and not yet credited stay under
// the limit that covers the credit round trip at one pick every two cycles.
module csch_slice_pick_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        picks_enabled,
  input  wire        sweeping,

  output wire        start,
  input  wire        claim_block,
  input  wire        second_stage,
  input  wire        skipped,
  input  wire        voided,

  input  wire        send_valid,
  input  wire [16:0] send_data,
  output reg         pick_valid,
  output reg  [16:0] pick_data,
  input  wire        pick_credit
);

  // A pick that starts in cycle x reads in cycle x+2 or x+3, computes two
  // cycles later and is on pick_valid in x+5 or x+6. Its credit comes back two
  // cycles after that and counts from the cycle after its register, x+8 or
  // x+9. At one pick every two cycles the picks of x, x+2, x+4, x+6 and x+8
  // are then all uncredited, so the limit is 5. With 4, the pick of x+8 would
  // wait whenever the pick of x took its later slot. The merge queue's 8
  // credits hold the other 3, so a start needs more than 3 credits in hand.
  localparam [3:0] MERGE_CREDITS = 4'd8;
  localparam [3:0] PICKS_OUTSTANDING = 4'd5;

  reg        credit_returned;
  reg  [3:0] credits;
  wire [3:0] credits_now;

  assign credits_now = credits + {3'd0, credit_returned};
  assign start = picks_enabled & ~sweeping & ~second_stage & ~claim_block & (credits_now > MERGE_CREDITS - PICKS_OUTSTANDING);

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      credits <= 4'd0;
    end else begin
      credit_returned <= pick_credit;
      credits <= credits_now + {3'd0, skipped} + {3'd0, voided} - {3'd0, start};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_data <= 17'd0;
    end else begin
      pick_valid <= send_valid;
      if (send_valid) begin
        pick_data <= send_data;
      end
    end
  end

endmodule
