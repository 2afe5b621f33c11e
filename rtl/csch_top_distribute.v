// Distribution of one report stream to the four slices, a queue and credit count each
module csch_top_distribute #(
  parameter WIDTH = 26,
  parameter DEPTH = 4
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire [3:0]         in_valid,
  input  wire [4*WIDTH-1:0] in_data,
  output wire [3:0]         room,
  output wire               open,
  output wire [3:0]         slice_valid,
  output wire [4*WIDTH-1:0] slice_data,
  input  wire [3:0]         slice_credit
);

  wire [3:0] opened;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_slice
      csch_top_report_queue #(
        .WIDTH (WIDTH),
        .DEPTH (DEPTH)
      ) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .in_valid   (in_valid[k]),
        .in_data    (in_data[k*WIDTH +: WIDTH]),
        .room       (room[k]),
        .opened     (opened[k]),
        .out_valid  (slice_valid[k]),
        .out_data   (slice_data[k*WIDTH +: WIDTH]),
        .out_credit (slice_credit[k])
      );
    end
  endgenerate

  // The first credit of a slice marks the end of its memory sweep.
  assign open = &opened;

endmodule
