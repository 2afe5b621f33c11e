// West region: enqueue input stage and the ENQ_DROPPED count
module csch_top_enq_in (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         open,
  input  wire         enq_valid,
  output wire         enq_ready,
  input  wire [39:0]  enq_data,
  input  wire [3:0]   room,
  output wire [3:0]   slice_valid,
  output wire [103:0] slice_data,
  output wire [15:0]  dropped_count
);

  wire dropped;

  csch_top_report_in #(
    .DATA_WIDTH   (40),
    .RESERVED_LSB (28)
  ) u_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .open        (open),
    .port_valid  (enq_valid),
    .port_ready  (enq_ready),
    .port_data   (enq_data),
    .room        (room),
    .slice_valid (slice_valid),
    .slice_data  (slice_data),
    .dropped     (dropped)
  );

  csch_top_drop_counter u_dropped (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .step    ({1'b0, dropped}),
    .count   (dropped_count)
  );

endmodule
