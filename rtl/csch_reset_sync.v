// Reset synchronizer: asynchronous assertion, release on the second edge,
// then two plain stages so that assertion also reaches the logic on an edge
module csch_reset_sync (
  input  wire clk,
  input  wire async_rst_n,
  input  wire test_mode,
  output wire sync_rst_n
);

  reg meta_n;
  reg hold_n;
  reg stage1_n;
  reg stage2_n;

  always @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta_n <= 1'b0;
      hold_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      hold_n <= meta_n;
    end
  end

  // These two stages have no reset of their own: they follow hold_n, which
  // falls at once, and pass its fall to the synchronous-reset logic on an edge.
  always @(posedge clk) begin
    stage1_n <= hold_n;
    stage2_n <= stage1_n;
  end

  assign sync_rst_n = test_mode ? async_rst_n : stage2_n;

endmodule
