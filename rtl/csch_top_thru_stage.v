// One register stage of the 512-bit pass-through bus, without reset
module csch_top_thru_stage (
  input  wire         clk,
  input  wire [511:0] bus_in,
  output reg  [511:0] bus_out
);

  always @(posedge clk) begin
    bus_out <= bus_in;
  end

endmodule
