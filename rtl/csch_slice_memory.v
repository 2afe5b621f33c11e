// Count and occupancy banks with their address registers. Bank b holds the
// destinations with index[1:0] = b at word index[9:2]. Its count and
// occupancy macros share one address register, loaded a cycle ahead with a
// read of the main pipeline or the refresh, or with a write-back. After reset
// every bank is cleared by a sweep over its 256 words.
module csch_slice_memory (
  input  wire         clk,
  input  wire         rst_n,
  output reg          sweeping,

  input  wire         main_read,
  input  wire [1:0]   main_bank,
  input  wire [7:0]   main_word,
  input  wire         refresh_read,
  input  wire [1:0]   refresh_bank,
  input  wire [7:0]   refresh_word,
  input  wire         write,
  input  wire [1:0]   write_bank,
  input  wire [7:0]   write_word,

  input  wire [63:0]  count_wdata,
  input  wire [31:0]  occupancy_wdata,
  output wire [255:0] count_rdata,
  output wire [127:0] occupancy_rdata
);

  // Sweep. It writes every bank on every edge, against the read and write
  // parities, because no read can happen before it ends and it must end
  // within 256 cycles. The write-back register holds zeros until then.
  reg [7:0] sweep_word;

  always @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_word <= 8'd0;
    end else if (sweeping) begin
      sweeping <= (sweep_word != 8'hff);
      sweep_word <= sweep_word + 8'd1;
    end
  end

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      reg       access;
      reg       access_write;
      reg [7:0] address;
      wire      main_here;
      wire      refresh_here;
      wire      write_here;
      wire      read_en;
      wire      write_en;

      assign main_here = main_read & (main_bank == b);
      assign refresh_here = refresh_read & (refresh_bank == b);
      assign write_here = write & (write_bank == b);

      // One access flag and its direction, so that the enables can never be
      // high together, not even from the power-up state before reset
      always @(posedge clk) begin
        if (!rst_n) begin
          access <= 1'b0;
        end else begin
          access <= sweeping | main_here | refresh_here | write_here;
        end
      end

      always @(posedge clk) begin
        access_write <= sweeping | write_here;
      end

      assign read_en = access & ~access_write;
      assign write_en = access & access_write;

      always @(posedge clk) begin
        if (sweeping) begin
          address <= sweep_word;
        end else if (main_here) begin
          address <= main_word;
        end else if (refresh_here) begin
          address <= refresh_word;
        end else if (write_here) begin
          address <= write_word;
        end
      end

      csch_sram_256x64 u_count (
        .clk      (clk),
        .read_en  (read_en),
        .write_en (write_en),
        .addr     (address),
        .wdata    (count_wdata),
        .rdata    (count_rdata[64*b+63:64*b])
      );

      csch_sram_256x32 u_occupancy (
        .clk      (clk),
        .read_en  (read_en),
        .write_en (write_en),
        .addr     (address),
        .wdata    (occupancy_wdata),
        .rdata    (occupancy_rdata[32*b+31:32*b])
      );
    end
  endgenerate

endmodule
