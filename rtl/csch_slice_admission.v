// Admission pipeline. Every cycle has one slot, of the cycle's parity, and
// the operation for the slot on edge n is chosen in cycle n-1. A pick whose
// destination has that parity goes first, else the oldest report waiting for
// it, unless the refresh has claimed the slot. The operation reads its bank
// on edge n, registers the forwarded counts on n+1, computes on n+2 and
// writes back on n+3. A refresh lane reads the other bank of the same parity
// on the same edge, or either bank in a claimed slot, and only recomputes
// eligibility.
module csch_slice_admission (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [14:0]  bound,
  output wire         slot_parity,

  // Pick
  input  wire         found,
  input  wire [9:0]   winner,
  output wire         slot_held,
  output wire         pick_takes_slot,
  input  wire         claim_slot,

  // Reports
  input  wire         report_ready,
  input  wire         report_is_occupancy,
  input  wire [9:0]   report_index,
  input  wire [31:0]  report_payload,

  // Refresh
  input  wire         refresh_read,
  input  wire [1:0]   refresh_bank,
  input  wire [7:0]   refresh_word,
  output wire         main_read,
  output wire [1:0]   main_bank,
  output wire         refresh_busy,

  // Memory
  output wire [7:0]   main_word,
  output wire         write,
  output wire [1:0]   write_bank,
  output wire [7:0]   write_word,
  output wire [63:0]  count_wdata,
  output wire [31:0]  occupancy_wdata,
  input  wire [255:0] count_rdata,
  input  wire [127:0] occupancy_rdata,

  // Eligibility updates
  output wire         main_write,
  output wire [9:0]   main_index,
  output wire         main_eligible,
  output wire         refresh_write,
  output wire [9:0]   refresh_index,
  output wire         refresh_eligible,

  // Results
  output wire         send_valid,
  output wire [16:0]  send_data,
  output wire         voided,
  output wire         enqueue_applied,
  output wire         occupancy_applied
);

  localparam [1:0] KIND_PICK = 2'd0;
  localparam [1:0] KIND_ENQUEUE = 2'd1;
  localparam [1:0] KIND_OCCUPANCY = 2'd2;

  // Slot parity. The local reset ends one cycle after the port's, in cycle 1,
  // so the register starts odd.
  reg phase;

  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b1;
    end else begin
      phase <= ~phase;
    end
  end

  assign slot_parity = ~phase;

  // Slot choice. A winner of the other parity is held for the next slot.
  reg        held_valid;
  reg [9:0]  held_index;
  wire       winner_fits;
  wire       operation_valid;
  wire [9:0] operation_index;
  wire [1:0] operation_kind;

  assign winner_fits = (winner[0] == slot_parity);
  assign slot_held = held_valid;
  assign pick_takes_slot = held_valid | (found & winner_fits);

  assign operation_valid = pick_takes_slot | (report_ready & ~claim_slot);
  assign operation_index = held_valid ? held_index : (found & winner_fits) ? winner : report_index;
  assign operation_kind = pick_takes_slot ? KIND_PICK : (report_is_occupancy ? KIND_OCCUPANCY : KIND_ENQUEUE);

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= found & ~winner_fits;
    end
  end

  always @(posedge clk) begin
    if (found) begin
      held_index <= winner;
    end
  end

  assign main_read = operation_valid;
  assign main_bank = operation_index[1:0];
  assign main_word = operation_index[9:2];

  // Issue, read and compute registers
  reg        issue_valid;
  reg [1:0]  issue_kind;
  reg [9:0]  issue_index;
  reg [31:0] issue_payload;
  reg        read_valid;
  reg [1:0]  read_kind;
  reg [9:0]  read_index;
  reg [31:0] read_payload;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      issue_valid <= operation_valid;
      read_valid <= issue_valid;
    end
  end

  always @(posedge clk) begin
    issue_kind <= operation_kind;
    issue_index <= operation_index;
    issue_payload <= report_payload;
    read_kind <= issue_kind;
    read_index <= issue_index;
    read_payload <= issue_payload;
  end

  // Write-back register. It is cleared by reset and only loaded by an
  // operation, so it also gives the sweep its zeros.
  reg        writeback_valid;
  reg [9:0]  writeback_index;
  reg [15:0] writeback_backlog;
  reg [14:0] writeback_credit;
  reg [15:0] writeback_inflight;
  reg [15:0] writeback_granted;
  reg [15:0] writeback_arrived;
  reg [15:0] writeback_released;

  // Read data, forwarded from the write-back register when it holds the same
  // destination, two edges older and not yet written
  wire        forward;
  wire [15:0] backlog;
  wire [15:0] granted;
  wire [15:0] arrived;
  wire [15:0] released;

  assign forward = writeback_valid & (writeback_index == read_index);
  assign backlog = forward ? writeback_backlog : count_rdata[64*read_index[1:0] +: 16];
  assign granted = forward ? writeback_granted : count_rdata[64*read_index[1:0]+48 +: 16];
  assign arrived = forward ? writeback_arrived : occupancy_rdata[32*read_index[1:0] +: 16];
  assign released = forward ? writeback_released : occupancy_rdata[32*read_index[1:0]+16 +: 16];

  // First compute stage
  wire [15:0] applied_backlog;
  wire [15:0] applied_arrived;
  wire [15:0] applied_released;
  wire [15:0] applied_outstanding;
  wire [15:0] applied_after;
  wire [15:0] applied_inflight;
  wire [15:0] applied_budget;

  csch_slice_apply u_apply (
    .kind              (read_kind),
    .payload           (read_payload),
    .backlog           (backlog),
    .granted           (granted),
    .arrived           (arrived),
    .released          (released),
    .bound             (bound),
    .new_backlog       (applied_backlog),
    .new_arrived       (applied_arrived),
    .new_released      (applied_released),
    .outstanding       (applied_outstanding),
    .outstanding_after (applied_after),
    .inflight          (applied_inflight),
    .budget            (applied_budget)
  );

  reg        compute_valid;
  reg [1:0]  compute_kind;
  reg [9:0]  compute_index;
  reg [15:0] compute_backlog;
  reg [15:0] compute_granted;
  reg [15:0] compute_arrived;
  reg [15:0] compute_released;
  reg [15:0] compute_outstanding;
  reg [15:0] compute_after;
  reg [15:0] compute_inflight;
  reg [15:0] compute_budget;

  always @(posedge clk) begin
    if (!rst_n) begin
      compute_valid <= 1'b0;
    end else begin
      compute_valid <= read_valid;
    end
  end

  always @(posedge clk) begin
    compute_kind <= read_kind;
    compute_index <= read_index;
    compute_backlog <= applied_backlog;
    compute_granted <= granted;
    compute_arrived <= applied_arrived;
    compute_released <= applied_released;
    compute_outstanding <= applied_outstanding;
    compute_after <= applied_after;
    compute_inflight <= applied_inflight;
    compute_budget <= applied_budget;
  end

  // Second compute stage
  wire        compute_pick;
  wire [6:0]  window;
  wire [15:0] new_backlog;
  wire [15:0] new_granted;
  wire [14:0] credit;
  wire [15:0] new_inflight;
  wire        eligible;

  assign compute_pick = compute_valid & (compute_kind == KIND_PICK);

  csch_slice_window u_window (
    .pick              (compute_pick),
    .backlog           (compute_backlog),
    .granted           (compute_granted),
    .outstanding       (compute_outstanding),
    .outstanding_after (compute_after),
    .inflight          (compute_inflight),
    .budget            (compute_budget),
    .bound             (bound),
    .window            (window),
    .new_backlog       (new_backlog),
    .new_granted       (new_granted),
    .credit            (credit),
    .new_inflight      (new_inflight),
    .eligible          (eligible)
  );

  wire writeback_clk;

  csch_clock_gate u_writeback_gate (
    .clk         (clk),
    .enable      (compute_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (writeback_clk)
  );

  always @(posedge writeback_clk) begin
    if (!rst_n) begin
      writeback_index <= 10'd0;
      writeback_backlog <= 16'd0;
      writeback_credit <= 15'd0;
      writeback_inflight <= 16'd0;
      writeback_granted <= 16'd0;
      writeback_arrived <= 16'd0;
      writeback_released <= 16'd0;
    end else begin
      writeback_index <= compute_index;
      writeback_backlog <= new_backlog;
      writeback_credit <= credit;
      writeback_inflight <= new_inflight;
      writeback_granted <= new_granted;
      writeback_arrived <= compute_arrived;
      writeback_released <= compute_released;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= compute_valid;
    end
  end

  assign write = compute_valid;
  assign write_bank = compute_index[1:0];
  assign write_word = compute_index[9:2];
  // The credit is a budget left after the window, never negative and below 2^15
  assign count_wdata = {writeback_granted, writeback_inflight, 1'b0, writeback_credit, writeback_backlog};
  assign occupancy_wdata = {writeback_released, writeback_arrived};

  assign send_valid = (window != 7'd0);
  assign send_data = {window, compute_index};
  assign voided = compute_pick & (window == 7'd0);
  assign enqueue_applied = compute_valid & (compute_kind == KIND_ENQUEUE);
  assign occupancy_applied = compute_valid & (compute_kind == KIND_OCCUPANCY);

  // Refresh lane
  reg        refresh_issue_valid;
  reg [9:0]  refresh_issue_index;
  reg        refresh_read_valid;
  reg [9:0]  refresh_read_index;
  reg        refresh_compute_valid;
  reg [9:0]  refresh_compute_index;
  reg        refresh_backlog_any;
  reg [15:0] refresh_outstanding;

  always @(posedge clk) begin
    if (!rst_n) begin
      refresh_issue_valid <= 1'b0;
      refresh_read_valid <= 1'b0;
      refresh_compute_valid <= 1'b0;
    end else begin
      refresh_issue_valid <= refresh_read;
      refresh_read_valid <= refresh_issue_valid;
      refresh_compute_valid <= refresh_read_valid;
    end
  end

  wire        refresh_forward;
  wire [15:0] refresh_backlog;
  wire [15:0] refresh_granted;
  wire [15:0] refresh_released;

  assign refresh_forward = writeback_valid & (writeback_index == refresh_read_index);
  assign refresh_backlog = refresh_forward ? writeback_backlog : count_rdata[64*refresh_read_index[1:0] +: 16];
  assign refresh_granted = refresh_forward ? writeback_granted : count_rdata[64*refresh_read_index[1:0]+48 +: 16];
  assign refresh_released = refresh_forward ? writeback_released : occupancy_rdata[32*refresh_read_index[1:0]+16 +: 16];

  always @(posedge clk) begin
    refresh_issue_index <= {refresh_word, refresh_bank};
    refresh_read_index <= refresh_issue_index;
    refresh_compute_index <= refresh_read_index;
    refresh_backlog_any <= |refresh_backlog;
    refresh_outstanding <= refresh_granted - refresh_released;
  end

  wire refresh_within;

  csch_slice_bound_compare u_refresh_compare (
    .outstanding (refresh_outstanding),
    .bound       (bound),
    .admissible  (refresh_within)
  );

  // Eligibility updates are registered so that the bound compare ends at a
  // register, and they are written one cycle after the compute. A pick in
  // flight keeps its destination's bit clear until its own update. At the
  // write only the read register and the held winner can hold a pick of the
  // same bank, and a winner chosen in the write's own cycle clears its bit
  // over the update.
  reg        update_valid;
  reg [9:0]  update_index;
  reg        update_eligible;
  reg        refresh_update_valid;
  reg [9:0]  refresh_update_index;
  reg        refresh_update_eligible;
  wire       read_pick;
  wire       main_in_flight;
  wire       refresh_in_flight;

  always @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      refresh_update_valid <= 1'b0;
    end else begin
      update_valid <= compute_valid;
      refresh_update_valid <= refresh_compute_valid;
    end
  end

  always @(posedge clk) begin
    update_index <= compute_index;
    update_eligible <= eligible;
    refresh_update_index <= refresh_compute_index;
    refresh_update_eligible <= refresh_backlog_any & refresh_within;
  end

  assign read_pick = read_valid & (read_kind == KIND_PICK);
  assign main_in_flight = (read_pick & (read_index == update_index)) | (held_valid & (held_index == update_index));
  assign refresh_in_flight = (read_pick & (read_index == refresh_update_index)) | (held_valid & (held_index == refresh_update_index));

  assign main_write = update_valid;
  assign main_index = update_index;
  assign main_eligible = update_eligible & ~main_in_flight;
  assign refresh_write = refresh_update_valid;
  assign refresh_index = refresh_update_index;
  assign refresh_eligible = refresh_update_eligible & ~refresh_in_flight;
  assign refresh_busy = refresh_issue_valid | refresh_read_valid | refresh_compute_valid | refresh_update_valid;

endmodule
