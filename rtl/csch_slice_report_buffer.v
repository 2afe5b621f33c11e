// Input buffer of one report stream. The port writes straight into the lowest
// free entry, and entries leave in any order, when the issue logic takes them
// or when their index turns out invalid. One credit goes back for each entry
// once the memory sweep has ended, and then one for each entry freed.
module csch_slice_report_buffer #(
  parameter PAYLOAD = 16,
  parameter DESTS_PER_SLICE = 1024
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,
  input  wire                   sweeping,

  input  wire                   in_valid,
  input  wire [PAYLOAD+9:0]     in_data,
  output reg                    credit,

  output wire [3:0]             usable,
  output wire [39:0]            index,
  output wire [4*PAYLOAD-1:0]   payload,
  output wire [3:0]             allocate,
  input  wire [3:0]             taken,
  output wire                   dropped
);

  localparam ENTRIES = 4;

  reg [3:0] occupied;

  // Lowest free entry
  wire [3:0] free;

  assign free = ~occupied;
  assign allocate[0] = in_valid & free[0];
  assign allocate[1] = in_valid & free[1] & ~free[0];
  assign allocate[2] = in_valid & free[2] & ~(|free[1:0]);
  assign allocate[3] = in_valid & free[3] & ~(|free[2:0]);

  // Entries
  wire [3:0] index_ok;
  wire [3:0] drop;

  genvar i;
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
      wire                 entry_clk;
      reg [PAYLOAD+9:0]    entry;

      csch_clock_gate u_gate (
        .clk         (clk),
        .enable      (allocate[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= in_data;
      end

      assign index[10*i+9:10*i] = entry[9:0];
      assign payload[PAYLOAD*i+PAYLOAD-1:PAYLOAD*i] = entry[PAYLOAD+9:10];
      assign index_ok[i] = ({22'd0, entry[9:0]} < DESTS_PER_SLICE);
    end
  endgenerate

  assign usable = occupied & index_ok;
  assign drop = occupied & ~index_ok;
  assign dropped = |drop;

  always @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 4'd0;
    end else begin
      occupied <= (occupied & ~taken & ~drop) | allocate;
    end
  end

  // Credits owed to the sender
  reg  [2:0] owed;
  wire       send_credit;
  wire [1:0] freed;

  assign send_credit = ~sweeping & (owed != 3'd0);
  assign freed = {1'b0, |taken} + {1'b0, dropped};

  always @(posedge clk) begin
    if (!rst_n) begin
      owed <= ENTRIES[2:0];
      credit <= 1'b0;
    end else begin
      owed <= owed + {1'b0, freed} - {2'd0, send_credit};
      credit <= send_credit;
    end
  end

endmodule
