// Reset synchronizers of both domains and the core reset pipeline. The synchronized core
// reset passes one shared stage and then one stage per partition and per group of top logic,
// so every level leaves reset on the same edge and counts cycles alike.
module csch_top_reset (
  input  wire       core_clk,
  input  wire       ring_clk,
  input  wire       core_rst_n,
  input  wire       ring_rst_n,
  input  wire       test_mode,
  output wire [3:0] slice_rst_n,
  output wire       grant_rst_n,
  output wire       west_rst_n,
  output wire       east_rst_n,
  output wire       distribute_rst_n,
  output wire       merge_rst_n,
  output wire       hub_rst_n,
  output wire       ring_side_rst_n,
  output wire       ring_core_rst_n
);

  wire core_sync_n;

  // Synchronizers
  csch_reset_sync u_core_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_sync_n)
  );

  csch_reset_sync u_ring_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (ring_side_rst_n)
  );

  csch_reset_sync u_ring_core_sync (
    .clk         (core_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (ring_core_rst_n)
  );

  // Core reset pipeline. The branch registers are equal copies on purpose, one for each
  // partition and group of top logic, so that each can be placed beside what it resets.
  reg       shared_stage_n;
  reg [9:0] branch_stage_n;

  always @(posedge core_clk) begin
    shared_stage_n <= core_sync_n;
    branch_stage_n <= {10{shared_stage_n}};
  end

  assign slice_rst_n = branch_stage_n[3:0];
  assign grant_rst_n = branch_stage_n[4];
  assign west_rst_n = branch_stage_n[5];
  assign east_rst_n = branch_stage_n[6];
  assign distribute_rst_n = branch_stage_n[7];
  assign merge_rst_n = branch_stage_n[8];
  assign hub_rst_n = branch_stage_n[9];

endmodule
