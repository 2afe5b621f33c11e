// Queue with one clock-gated register per entry
module csch_top_fifo #(
  parameter WIDTH = 16,
  parameter DEPTH = 4
) (
  input  wire                         clk,
  input  wire                         rst_n,
  input  wire                         scan_en,
  input  wire                         push,
  input  wire [WIDTH-1:0]             push_data,
  input  wire                         pop,
  output reg  [WIDTH-1:0]             head_data,
  output reg                          empty,
  output reg                          full
);

  localparam POINTER_WIDTH = $clog2(DEPTH);
  localparam integer LAST_ENTRY = DEPTH - 1;

  reg  [POINTER_WIDTH-1:0] write_pointer;
  reg  [POINTER_WIDTH-1:0] read_pointer;
  wire [WIDTH-1:0]         entry [0:DEPTH-1];

  wire [POINTER_WIDTH-1:0] write_next = (write_pointer == LAST_ENTRY[POINTER_WIDTH-1:0]) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
  wire [POINTER_WIDTH-1:0] read_next = (read_pointer == LAST_ENTRY[POINTER_WIDTH-1:0]) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;

  // Pointers and flags
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= {POINTER_WIDTH{1'b0}};
      read_pointer <= {POINTER_WIDTH{1'b0}};
      empty <= 1'b1;
      full <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_next;
      end
      if (pop) begin
        read_pointer <= read_next;
      end
      if (push && !pop) begin
        empty <= 1'b0;
        full <= write_next == read_pointer;
      end
      if (pop && !push) begin
        empty <= read_next == write_pointer;
        full <= 1'b0;
      end
    end
  end

  // Entries
  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire            entry_clk;
      reg [WIDTH-1:0] value;

      csch_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && write_pointer == i),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        value <= push_data;
      end

      assign entry[i] = value;
    end
  endgenerate

  // Head, without reading past the last entry when DEPTH is no power of two
  integer n;

  always @(*) begin
    head_data = {WIDTH{1'b0}};
    for (n = 0; n < DEPTH; n = n + 1) begin
      if (read_pointer == n[POINTER_WIDTH-1:0]) begin
        head_data = entry[n];
      end
    end
  end

endmodule
