// Eligibility vector and round-robin pick. The vector holds one bit per
// destination, in groups of 32 with a clock gate each. A pick takes two
// cycles. The first masks out the bank parity that waiting reports need and
// finds the first set bit of every group and of the pointer's group above the
// pointer, and the second chooses the group, clears the winner's bit and
// moves the pointer to the winner, unless the mask passed over the turn holder.
// A refresh that asks for a slot takes the place of a pick start, under the
// same mask, and its slot then carries no pick or report.
module csch_slice_pick #(
  parameter DESTS_PER_SLICE = 1024
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,

  // Start
  input  wire       start,
  input  wire [1:0] reports_waiting,
  input  wire       late_slot_parity,

  // Refresh slots
  input  wire [1:0] claim_request,
  output wire       claim_block,
  output wire       claim_slot,
  output reg        claim_held,

  // Second stage
  output reg        second_stage,
  output wire       found,
  output wire [9:0] winner,

  // Updates from the admission pipeline
  input  wire       main_write,
  input  wire [9:0] main_index,
  input  wire       main_eligible,
  input  wire       refresh_write,
  input  wire [9:0] refresh_index,
  input  wire       refresh_eligible
);

  localparam GROUPS = (DESTS_PER_SLICE + 31) / 32;
  localparam BITS = 32 * GROUPS;
  localparam integer LAST_POINTER = BITS - 1;

  // Bank mask. With reports waiting for one parity only, that parity is
  // masked unless the previous pick was already masked from it. With reports
  // for both, the parity the previous pick was not masked from is masked.
  // After a pick masked from neither, the parity of this pick's later slot is
  // masked, so that of two reports that arrived together the one with the
  // earlier deadline still gets its slot in time.
  reg  masked_even;
  reg  masked_odd;
  wire both_waiting;
  wire mask_even;
  wire mask_odd;

  assign both_waiting = reports_waiting[0] & reports_waiting[1];
  assign mask_even = reports_waiting[0] & (both_waiting ? (~masked_even & (masked_odd | ~late_slot_parity)) : ~masked_even);
  assign mask_odd = reports_waiting[1] & (both_waiting ? (~masked_odd & (masked_even | late_slot_parity)) : ~masked_odd);

  // Refresh claim. It tries in a cycle where a pick could start and counts as
  // a pick for the mask, so a report still waits behind at most two picks or
  // claims of its parity. A masked try counts as a skipped pick, and the next
  // cycle's try is then left open to that parity. Its slot follows the pick's
  // timing, in the next cycle if the parity fits and else in the one after.
  reg  claim_stage;
  reg  claim_parity;
  wire claim_try;
  wire claim_early;
  wire claim_late;
  wire claim_go;
  wire claim_fits;

  assign claim_try = (|claim_request) & ~second_stage & ~claim_stage & ~claim_held;
  assign claim_early = late_slot_parity ? (claim_request[0] & ~mask_even) : (claim_request[1] & ~mask_odd);
  assign claim_late = late_slot_parity ? (claim_request[1] & ~mask_odd) : (claim_request[0] & ~mask_even);
  assign claim_go = claim_try & (claim_early | claim_late);
  assign claim_block = claim_try | claim_stage;
  assign claim_fits = claim_stage & (claim_parity == late_slot_parity);
  assign claim_slot = claim_fits | claim_held;

  always @(posedge clk) begin
    if (!rst_n) begin
      claim_stage <= 1'b0;
      claim_held <= 1'b0;
    end else begin
      claim_stage <= claim_go;
      claim_held <= claim_stage & ~claim_fits;
    end
  end

  always @(posedge clk) begin
    claim_parity <= claim_early ? ~late_slot_parity : late_slot_parity;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      masked_even <= 1'b0;
      masked_odd <= 1'b0;
    end else if (start || claim_try) begin
      masked_even <= mask_even;
      masked_odd <= mask_odd;
    end
  end

  // Pointer at the previous winner. A masked pick whose turn holder lay in
  // a masked bank leaves the pointer, so the next pick, which the masking
  // rule opens to that parity, grants the turn holder. Moving it would let a
  // steady report stream to one parity step over the same destination at
  // every masked pick.
  reg  [9:0]  pointer;
  wire [4:0]  pointer_group;
  wire [31:1] groups_above_pointer;
  wire        turn_masked;

  assign pointer_group = pointer[9:5];
  assign groups_above_pointer = 31'h7fff_ffff << pointer_group;

  always @(posedge clk) begin
    if (!rst_n) begin
      pointer <= LAST_POINTER[9:0];
    end else if (found && !turn_masked) begin
      pointer <= winner;
    end
  end

  // Eligibility vector
  wire [BITS-1:0] eligible;
  wire [BITS-1:0] request;

  genvar g;
  genvar j;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : g_group
      wire group_clk;
      wire main_hit;
      wire refresh_hit;
      wire clear_hit;

      assign main_hit = main_write & (main_index[9:5] == g);
      assign refresh_hit = refresh_write & (refresh_index[9:5] == g);
      assign clear_hit = found & (winner[9:5] == g);

      csch_clock_gate u_gate (
        .clk         (clk),
        .enable      (main_hit | refresh_hit | clear_hit | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      for (j = 0; j < 32; j = j + 1) begin : g_bit
        if (32 * g + j < DESTS_PER_SLICE) begin : g_real
          reg bit_q;

          always @(posedge group_clk) begin
            if (!rst_n) begin
              bit_q <= 1'b0;
            end else if (clear_hit && winner[4:0] == j) begin
              bit_q <= 1'b0;
            end else if (main_hit && main_index[4:0] == j) begin
              bit_q <= main_eligible;
            end else if (refresh_hit && refresh_index[4:0] == j) begin
              bit_q <= refresh_eligible;
            end
          end

          assign eligible[32*g+j] = bit_q;
        end else begin : g_pad
          assign eligible[32*g+j] = 1'b0;
        end

        assign request[32*g+j] = eligible[32*g+j] & ~(j % 2 == 1 ? mask_odd : mask_even);
      end
    end
  endgenerate

  // First stage, per group and for the pointer's group above the pointer
  wire [GROUPS-1:0]   group_any;
  wire [5*GROUPS-1:0] group_first;

  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : g_find
      csch_slice_find_first u_find (
        .bits  (request[32*g+31:32*g]),
        .found (group_any[g]),
        .index (group_first[5*g+4:5*g])
      );
    end
  endgenerate

  wire [31:0] pointer_word;
  wire [31:0] above_pointer;
  wire [31:0] parity_keep;
  wire        pointer_any;
  wire [4:0]  pointer_first;

  assign pointer_word = eligible[32*pointer_group +: 32];
  assign above_pointer = 32'hffff_fffe << pointer[4:0];
  assign parity_keep = {16{~mask_odd, ~mask_even}};

  csch_slice_find_first u_find_pointer (
    .bits  (pointer_word & above_pointer & parity_keep),
    .found (pointer_any),
    .index (pointer_first)
  );

  // Turn holder's parity, from the same search without the mask. Its group
  // is chosen in this stage already, since nothing here waits for the mask,
  // and the second stage is left with one compare against the mask.
  wire [31:0] turn_any;
  wire [31:0] turn_odd;
  wire [31:0] turn_above;
  wire        turn_above_any;
  wire [4:0]  turn_above_group;
  wire [4:0]  turn_all_group;
  wire [4:0]  turn_group;
  wire        pointer_turn_any;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [4:0]  pointer_turn_first;
  /* verilator lint_on UNUSEDSIGNAL */

  generate
    for (g = 0; g < 32; g = g + 1) begin : g_turn
      if (g < GROUPS) begin : g_real
        /* verilator lint_off UNUSEDSIGNAL */
        wire [4:0] first;
        /* verilator lint_on UNUSEDSIGNAL */

        csch_slice_find_first u_find (
          .bits  (eligible[32*g+31:32*g]),
          .found (turn_any[g]),
          .index (first)
        );

        assign turn_odd[g] = first[0];
      end else begin : g_none
        assign turn_any[g] = 1'b0;
        assign turn_odd[g] = 1'b0;
      end
    end
  endgenerate

  assign turn_above = turn_any & {groups_above_pointer, 1'b0};

  csch_slice_find_first u_find_turn_above (
    .bits  (turn_above),
    .found (turn_above_any),
    .index (turn_above_group)
  );

  csch_slice_find_first u_find_turn_all (
    .bits  (turn_any),
    /* verilator lint_off PINCONNECTEMPTY */
    .found (),
    /* verilator lint_on PINCONNECTEMPTY */
    .index (turn_all_group)
  );

  assign turn_group = turn_above_any ? turn_above_group : turn_all_group;

  csch_slice_find_first u_find_pointer_turn (
    .bits  (pointer_word & above_pointer),
    .found (pointer_turn_any),
    .index (pointer_turn_first)
  );

  // Stage register, with the groups above the pointer's for the second stage
  reg [GROUPS-1:0]   group_any_q;
  reg [5*GROUPS-1:0] group_first_q;
  reg                pointer_any_q;
  reg [4:0]          pointer_first_q;
  reg [31:1]         groups_above_q;
  reg                pointer_turn_any_q;
  reg                pointer_turn_odd_q;
  reg                group_turn_odd_q;

  always @(posedge clk) begin
    group_any_q <= group_any;
    group_first_q <= group_first;
    pointer_any_q <= pointer_any;
    pointer_first_q <= pointer_first;
    groups_above_q <= groups_above_pointer;
    pointer_turn_any_q <= pointer_turn_any;
    pointer_turn_odd_q <= pointer_turn_first[0];
    group_turn_odd_q <= turn_odd[turn_group];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      second_stage <= 1'b0;
    end else begin
      second_stage <= start;
    end
  end

  // Second stage, the first group above the pointer's or else the first group
  wire [31:0] groups_any;
  wire [31:0] groups_above;
  wire        above_any;
  wire [4:0]  above_group;
  wire        all_any;
  wire [4:0]  all_group;
  wire [4:0]  chosen_group;
  wire [4:0]  chosen_first;

  generate
    for (g = 0; g < 32; g = g + 1) begin : g_pad_groups
      if (g < GROUPS) begin : g_real
        assign groups_any[g] = group_any_q[g];
      end else begin : g_none
        assign groups_any[g] = 1'b0;
      end
    end
  endgenerate

  assign groups_above = groups_any & {groups_above_q, 1'b0};

  csch_slice_find_first u_find_above (
    .bits  (groups_above),
    .found (above_any),
    .index (above_group)
  );

  csch_slice_find_first u_find_all (
    .bits  (groups_any),
    .found (all_any),
    .index (all_group)
  );

  assign chosen_group = above_any ? above_group : all_group;
  assign chosen_first = group_first_q[5*chosen_group +: 5];

  assign found = second_stage & (pointer_any_q | all_any);
  assign winner = pointer_any_q ? {pointer_group, pointer_first_q} : {chosen_group, chosen_first};

  // A found pick's turn holder lies in a masked bank exactly when it is not
  // the winner. Testing its parity against the mask keeps the winner out of
  // the pointer's enable.
  wire turn_holder_odd;

  assign turn_holder_odd = pointer_turn_any_q ? pointer_turn_odd_q : group_turn_odd_q;
  assign turn_masked = turn_holder_odd ? masked_odd : masked_even;

endmodule
