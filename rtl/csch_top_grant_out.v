// Grant output queue of one lane, holding the grant's 39 defined bits. The head register drives the grant port and five entries
// wait behind it. The grant partition holds a credit for each of the six places.
module csch_top_grant_out (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [38:0] in_data,
  output wire        in_credit,
  output reg         port_valid,
  output reg  [38:0] port_data,
  input  wire        port_ready
);

  wire [38:0] head_data;
  wire        empty;

  // Head transfer
  wire transfer = port_valid && port_ready;
  wire head_free = !port_valid || transfer;
  wire pop = head_free && !empty;
  wire bypass = head_free && empty && in_valid;

  csch_top_fifo #(
    .WIDTH (39),
    .DEPTH (5)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (in_valid && !bypass),
    .push_data (in_data),
    .pop       (pop),
    .head_data (head_data),
    .empty     (empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .full      ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= pop || bypass || !head_free;
    end
  end

  // Head register
  wire head_clk;

  csch_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (pop || bypass),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    port_data <= empty ? in_data : head_data;
  end

  // Credits toward the grant partition
  csch_top_credit_return #(
    .INITIAL (6)
  ) u_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .freed  (transfer),
    .credit (in_credit)
  );

endmodule
