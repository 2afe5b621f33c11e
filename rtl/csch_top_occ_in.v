// East region: input stages of both occupancy streams and the OCC_DROPPED count
module csch_top_occ_in (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         occ0_open,
  input  wire         occ0_valid,
  output wire         occ0_ready,
  input  wire [47:0]  occ0_data,
  input  wire [3:0]   occ0_room,
  output wire [3:0]   occ0_slice_valid,
  output wire [167:0] occ0_slice_data,
  input  wire         occ1_open,
  input  wire         occ1_valid,
  output wire         occ1_ready,
  input  wire [47:0]  occ1_data,
  input  wire [3:0]   occ1_room,
  output wire [3:0]   occ1_slice_valid,
  output wire [167:0] occ1_slice_data,
  output wire [15:0]  dropped_count
);

  wire dropped0;
  wire dropped1;

  csch_top_report_in #(
    .DATA_WIDTH   (48),
    .RESERVED_LSB (44)
  ) u_stream0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .open        (occ0_open),
    .port_valid  (occ0_valid),
    .port_ready  (occ0_ready),
    .port_data   (occ0_data),
    .room        (occ0_room),
    .slice_valid (occ0_slice_valid),
    .slice_data  (occ0_slice_data),
    .dropped     (dropped0)
  );

  csch_top_report_in #(
    .DATA_WIDTH   (48),
    .RESERVED_LSB (44)
  ) u_stream1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .open        (occ1_open),
    .port_valid  (occ1_valid),
    .port_ready  (occ1_ready),
    .port_data   (occ1_data),
    .room        (occ1_room),
    .slice_valid (occ1_slice_valid),
    .slice_data  (occ1_slice_data),
    .dropped     (dropped1)
  );

  // Both streams together
  csch_top_drop_counter u_dropped (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .step    ({dropped0 && dropped1, dropped0 != dropped1}),
    .count   (dropped_count)
  );

endmodule
