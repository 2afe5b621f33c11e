// Destination slice. Reports from the three streams wait in per-bank queues,
// picks come from a round-robin over the eligibility vector, and both run
// through one read-modify-write pipeline over the count and occupancy banks,
// which updates each destination's counts and eligibility and sends the
// picks that grant cells. A refresh after every bound write recomputes the
// eligibility of all destinations in the bank slots left idle, and claims a
// slot of its own where a bank's slots are all taken.
module csch_slice #(
  parameter DESTS_PER_SLICE = 1024
) (
  input  wire        core_clk,
  input  wire        core_rst_n,

  input  wire        enq_valid,
  input  wire [25:0] enq_data,
  output wire        enq_credit,
  input  wire        occ0_valid,
  input  wire [41:0] occ0_data,
  output wire        occ0_credit,
  input  wire        occ1_valid,
  input  wire [41:0] occ1_data,
  output wire        occ1_credit,

  output wire        pick_valid,
  output wire [16:0] pick_data,
  input  wire        pick_credit,

  input  wire        cfg_valid,
  input  wire        cfg_write,
  input  wire [7:0]  cfg_addr,
  input  wire [15:0] cfg_wdata,
  output wire        cfg_ack,
  output wire [15:0] cfg_rdata,

  input  wire        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [11:0] scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 12'd0;

  // The reset port is registered like the others
  reg reset_n;

  always @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // Configuration
  wire [14:0] bound;
  wire        bound_written;
  wire        picks_enabled;
  wire        sweeping;
  wire        refreshing;
  wire        enqueue_applied;
  wire        occupancy_applied;
  wire [1:0]  invalid_reports;

  csch_slice_registers u_registers (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .bound             (bound),
    .bound_written     (bound_written),
    .picks_enabled     (picks_enabled),
    .sweeping          (sweeping),
    .refreshing        (refreshing),
    .picked            (pick_valid),
    .picked_window     (pick_data[16:10]),
    .enqueue_applied   (enqueue_applied),
    .occupancy_applied (occupancy_applied),
    .invalid_reports   (invalid_reports)
  );

  // Report ingress
  wire        slot_parity;
  wire        slot_held;
  wire        pick_takes_slot;
  wire        report_ready;
  wire        report_is_occupancy;
  wire [9:0]  report_index;
  wire [31:0] report_payload;
  wire [1:0]  reports_waiting;
  wire [1:0]  claim_request;
  wire        claim_block;
  wire        claim_slot;
  wire        claim_held;

  csch_slice_ingress #(
    .DESTS_PER_SLICE (DESTS_PER_SLICE)
  ) u_ingress (
    .clk                 (core_clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .sweeping            (sweeping),
    .enq_valid           (enq_valid),
    .enq_data            (enq_data),
    .enq_credit          (enq_credit),
    .occ0_valid          (occ0_valid),
    .occ0_data           (occ0_data),
    .occ0_credit         (occ0_credit),
    .occ1_valid          (occ1_valid),
    .occ1_data           (occ1_data),
    .occ1_credit         (occ1_credit),
    .slot_parity         (slot_parity),
    .slot_held           (slot_held | claim_held),
    .pick_takes_slot     (pick_takes_slot | claim_slot),
    .report_ready        (report_ready),
    .report_is_occupancy (report_is_occupancy),
    .report_index        (report_index),
    .report_payload      (report_payload),
    .reports_waiting     (reports_waiting),
    .invalid_reports     (invalid_reports)
  );

  // Eligibility and pick
  wire       start;
  wire       second_stage;
  wire       found;
  wire [9:0] winner;
  wire       main_write;
  wire [9:0] main_index;
  wire       main_eligible;
  wire       refresh_write;
  wire [9:0] refresh_index;
  wire       refresh_eligible;

  csch_slice_pick #(
    .DESTS_PER_SLICE (DESTS_PER_SLICE)
  ) u_pick (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .start            (start),
    .reports_waiting  (reports_waiting),
    .late_slot_parity (slot_parity),
    .claim_request    (claim_request),
    .claim_block      (claim_block),
    .claim_slot       (claim_slot),
    .claim_held       (claim_held),
    .second_stage     (second_stage),
    .found            (found),
    .winner           (winner),
    .main_write       (main_write),
    .main_index       (main_index),
    .main_eligible    (main_eligible),
    .refresh_write    (refresh_write),
    .refresh_index    (refresh_index),
    .refresh_eligible (refresh_eligible)
  );

  // Pick port and credits
  wire        send_valid;
  wire [16:0] send_data;
  wire        voided;

  csch_slice_pick_port u_pick_port (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .picks_enabled (picks_enabled),
    .sweeping      (sweeping),
    .start         (start),
    .claim_block   (claim_block),
    .second_stage  (second_stage),
    .skipped       (second_stage & ~found),
    .voided        (voided),
    .send_valid    (send_valid),
    .send_data     (send_data),
    .pick_valid    (pick_valid),
    .pick_data     (pick_data),
    .pick_credit   (pick_credit)
  );

  // Admission pipeline
  wire         refresh_read;
  wire [1:0]   refresh_bank;
  wire [7:0]   refresh_word;
  wire         main_read;
  wire [1:0]   main_bank;
  wire [7:0]   main_word;
  wire         refresh_busy;
  wire         write;
  wire [1:0]   write_bank;
  wire [7:0]   write_word;
  wire [63:0]  count_wdata;
  wire [31:0]  occupancy_wdata;
  wire [255:0] count_rdata;
  wire [127:0] occupancy_rdata;

  csch_slice_admission u_admission (
    .clk                 (core_clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .bound               (bound),
    .slot_parity         (slot_parity),
    .found               (found),
    .winner              (winner),
    .slot_held           (slot_held),
    .pick_takes_slot     (pick_takes_slot),
    .claim_slot          (claim_slot),
    .report_ready        (report_ready),
    .report_is_occupancy (report_is_occupancy),
    .report_index        (report_index),
    .report_payload      (report_payload),
    .refresh_read        (refresh_read),
    .refresh_bank        (refresh_bank),
    .refresh_word        (refresh_word),
    .main_read           (main_read),
    .main_bank           (main_bank),
    .refresh_busy        (refresh_busy),
    .main_word           (main_word),
    .write               (write),
    .write_bank          (write_bank),
    .write_word          (write_word),
    .count_wdata         (count_wdata),
    .occupancy_wdata     (occupancy_wdata),
    .count_rdata         (count_rdata),
    .occupancy_rdata     (occupancy_rdata),
    .main_write          (main_write),
    .main_index          (main_index),
    .main_eligible       (main_eligible),
    .refresh_write       (refresh_write),
    .refresh_index       (refresh_index),
    .refresh_eligible    (refresh_eligible),
    .send_valid          (send_valid),
    .send_data           (send_data),
    .voided              (voided),
    .enqueue_applied     (enqueue_applied),
    .occupancy_applied   (occupancy_applied)
  );

  // Refresh
  csch_slice_refresh #(
    .DESTS_PER_SLICE (DESTS_PER_SLICE)
  ) u_refresh (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .start         (bound_written),
    .sweeping      (sweeping),
    .slot_parity   (slot_parity),
    .main_read     (main_read),
    .main_high     (main_bank[1]),
    .busy          (refresh_busy),
    .read          (refresh_read),
    .bank          (refresh_bank),
    .word          (refresh_word),
    .active        (refreshing),
    .claim_request (claim_request)
  );

  // Banks
  csch_slice_memory u_memory (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .sweeping        (sweeping),
    .main_read       (main_read),
    .main_bank       (main_bank),
    .main_word       (main_word),
    .refresh_read    (refresh_read),
    .refresh_bank    (refresh_bank),
    .refresh_word    (refresh_word),
    .write           (write),
    .write_bank      (write_bank),
    .write_word      (write_word),
    .count_wdata     (count_wdata),
    .occupancy_wdata (occupancy_wdata),
    .count_rdata     (count_rdata),
    .occupancy_rdata (occupancy_rdata)
  );

endmodule
