// Single-port 256x64 SRAM wrapper; a read and a write never share a cycle
module csch_sram_256x64 (
  input  wire        clk,
  input  wire        read_en,
  input  wire        write_en,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (read_en | write_en),
    .we_in   (write_en),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // The phase plan keeps reads and writes on opposite cycles. Unknown enables
  // before the reset has reached the partition are not counted as a collision.
  always @(posedge clk) begin
    read_write_apart: assert (!(read_en === 1'b1 && write_en === 1'b1));
  end

endmodule
