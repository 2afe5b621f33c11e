// Register ring node: ring-side half on ring_clk, core-side half on core_clk
module csch_ring_node #(
  parameter NODE_ID = 0
) (
  input  wire        ring_clk,
  input  wire        core_clk,
  input  wire        ring_rst_n,
  input  wire        ring_core_rst_n,
  input  wire        core_rst_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [31:0] in_data,
  output wire        out_valid,
  output wire [31:0] out_data,
  output wire        cfg_valid,
  output wire        cfg_write,
  output wire [7:0]  cfg_addr,
  output wire [15:0] cfg_wdata,
  input  wire        cfg_ack,
  input  wire [15:0] cfg_rdata
);

  wire        request;
  wire        access_write;
  wire [7:0]  access_addr;
  wire [15:0] access_data;
  wire        acknowledge;
  wire        abort;
  wire [15:0] read_data;

  csch_ring_node_ring #(
    .NODE_ID (NODE_ID)
  ) u_ring_side (
    .clk          (ring_clk),
    .rst_n        (ring_rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .request      (request),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_data  (access_data),
    .acknowledge  (acknowledge),
    .abort        (abort),
    .read_data    (read_data)
  );

  csch_ring_node_core u_core_side (
    .clk          (core_clk),
    .rst_n        (ring_core_rst_n),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .request      (request),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_data  (access_data),
    .acknowledge  (acknowledge),
    .abort        (abort),
    .read_data    (read_data),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata)
  );

endmodule
