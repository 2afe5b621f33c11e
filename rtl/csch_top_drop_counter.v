// Count of dropped reports, modulo 2^16, adding up to two a cycle
module csch_top_drop_counter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [1:0]  step,
  output reg  [15:0] count
);

  // The carry into the upper byte comes from registered flags on the lower byte, so the
  // add is two 8-bit adds side by side rather than one 16-bit chain.
  reg low_is_ff;
  reg low_is_fe;

  wire [7:0] low = count[7:0];
  wire       carry = (step == 2'd1 && low_is_ff) || (step == 2'd2 && (low_is_ff || low_is_fe));
  wire       count_clk;

  csch_clock_gate u_gate (
    .clk         (clk),
    .enable      (step != 2'd0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk) begin
    if (!rst_n) begin
      count <= 16'd0;
      low_is_ff <= 1'b0;
      low_is_fe <= 1'b0;
    end else begin
      count[7:0] <= low + {6'd0, step};
      count[15:8] <= count[15:8] + {7'd0, carry};
      if (step == 2'd1) begin
        low_is_ff <= low == 8'hFE;
        low_is_fe <= low == 8'hFD;
      end else begin
        low_is_ff <= low == 8'hFD;
        low_is_fe <= low == 8'hFC;
      end
    end
  end

endmodule
