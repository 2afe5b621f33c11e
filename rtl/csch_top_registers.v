// Registers of ring node 0, all read-only (writes are acknowledged and ignored)
module csch_top_registers (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        cfg_valid,
  input  wire        cfg_write,
  input  wire [7:0]  cfg_addr,
  output reg         cfg_ack,
  output reg  [15:0] cfg_rdata,
  input  wire        sweep_done,
  input  wire [15:0] enq_dropped,
  input  wire [15:0] occ_dropped
);

  localparam [15:0] BLOCK_ID = 16'h5C01;

  reg [15:0] read_value;

  always @(*) begin
    case (cfg_addr)
      8'h00: read_value = BLOCK_ID;
      8'h01: read_value = {15'd0, sweep_done};
      8'h02: read_value = enq_dropped;
      8'h03: read_value = occ_dropped;
      default: read_value = 16'd0;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_valid;
    end
  end

  // Read data
  wire read_clk;

  csch_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (cfg_valid && !cfg_write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    cfg_rdata <= read_value;
  end

endmodule
