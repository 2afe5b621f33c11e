// Refresh after a bound write. Each bank keeps its own next word, and on each
// edge the refresh reads one bank of the edge's parity that the main pipeline
// leaves idle, preferring the one with more words left. When a parity's slots
// have denied it twice in a row, it asks the pick for a slot of that parity of
// its own. It runs until every destination has been read and its eligibility
// recomputed, and a new bound write starts it over.
module csch_slice_refresh #(
  parameter DESTS_PER_SLICE = 1024
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       start,
  input  wire       sweeping,

  input  wire       slot_parity,
  input  wire       main_read,
  input  wire       main_high,
  input  wire       busy,

  output wire       read,
  output wire [1:0] bank,
  output wire [7:0] word,
  output reg        active,
  output wire [1:0] claim_request
);

  reg [7:0] next_word [0:3];
  reg [3:0] done;

  // Candidates of this slot's parity. The main operation always has the
  // slot's parity, so bit 1 of its bank (main_high) tells which of the two
  // it takes.
  wire [1:0] low_bank;
  wire [1:0] high_bank;
  wire       low_open;
  wire       high_open;
  wire       high_first;
  wire       low_free;
  wire       high_free;
  wire       use_high;

  assign low_bank = {1'b0, slot_parity};
  assign high_bank = {1'b1, slot_parity};
  assign low_open = active & ~sweeping & ~done[low_bank];
  assign high_open = active & ~sweeping & ~done[high_bank];
  assign high_first = (next_word[high_bank] < next_word[low_bank]);
  assign low_free = low_open & ~(main_read & ~main_high);
  assign high_free = high_open & ~(main_read & main_high);
  assign use_high = high_free & (~low_free | high_first);

  assign read = low_free | high_free;
  assign bank = use_high ? high_bank : low_bank;
  assign word = next_word[bank];

  // Denied slots in a row, for each parity. Without a slot of its own, a
  // bank whose every slot carries a report or a pick would never be read.
  localparam [1:0] DENIED_LIMIT = 2'd2;

  reg  [1:0] denied_even;
  reg  [1:0] denied_odd;
  wire       denied;
  wire [1:0] denied_now;
  wire [1:0] denied_next;

  assign denied = (low_open | high_open) & ~read;
  assign denied_now = slot_parity ? denied_odd : denied_even;
  assign denied_next = ~denied ? 2'd0 : (denied_now == DENIED_LIMIT) ? DENIED_LIMIT : denied_now + 2'd1;

  always @(posedge clk) begin
    if (!rst_n || start) begin
      denied_even <= 2'd0;
      denied_odd <= 2'd0;
    end else if (slot_parity) begin
      denied_odd <= denied_next;
    end else begin
      denied_even <= denied_next;
    end
  end

  assign claim_request = {denied_odd == DENIED_LIMIT, denied_even == DENIED_LIMIT};

  // A bank's word advances on the edge after its read is chosen, which is
  // still before the next slot of its parity. That keeps the late main
  // operation out of the counters' logic.
  reg       advance_valid;
  reg [1:0] advance_bank;

  always @(posedge clk) begin
    if (!rst_n) begin
      advance_valid <= 1'b0;
    end else begin
      advance_valid <= read & ~start;
    end
  end

  always @(posedge clk) begin
    advance_bank <= bank;
  end

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      localparam integer LAST_WORD = (DESTS_PER_SLICE - 1 - b) / 4;

      wire [7:0] following;
      wire       last;
      wire       advance;

      assign following = next_word[b] + 8'd1;
      assign last = (next_word[b] == LAST_WORD[7:0]);
      assign advance = advance_valid & (advance_bank == b);

      always @(posedge clk) begin
        if (!rst_n) begin
          next_word[b] <= 8'd0;
          done[b] <= 1'b1;
        end else if (start) begin
          next_word[b] <= 8'd0;
          done[b] <= 1'b0;
        end else if (advance) begin
          next_word[b] <= following;
          done[b] <= last;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= start | ~((&done) & ~busy);
    end
  end

endmodule
