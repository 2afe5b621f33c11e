// One slice's distribution queue on one report stream. A report goes straight to the slice
// port register when the queue is empty and a credit is held, and waits in the queue
// otherwise. The input stage sends only while the queue shows room.
module csch_top_report_queue #(
  parameter WIDTH = 26,
  parameter DEPTH = 4
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire             in_valid,
  input  wire [WIDTH-1:0] in_data,
  output wire             room,
  output reg              opened,
  output reg              out_valid,
  output reg  [WIDTH-1:0] out_data,
  input  wire             out_credit
);

  reg  [5:0]       credits;
  reg              have_credit;
  wire [WIDTH-1:0] head_data;
  wire             empty;
  wire             full;

  // Send, bypass or queue
  wire send = have_credit && (!empty || in_valid);
  wire pop = send && !empty;
  wire push = in_valid && !(send && empty);

  csch_top_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (in_data),
    .pop       (pop),
    .head_data (head_data),
    .empty     (empty),
    .full      (full)
  );

  assign room = !full;

  // Credits and port valid
  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= 6'd0;
      have_credit <= 1'b0;
      opened <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      case ({out_credit, send})
        2'b10: credits <= credits + 1'b1;
        2'b01: credits <= credits - 1'b1;
        default: credits <= credits;
      endcase
      have_credit <= out_credit || (send ? |credits[5:1] : have_credit);
      opened <= opened || out_credit;
      out_valid <= send;
    end
  end

  // Port data
  wire out_clk;

  csch_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    out_data <= empty ? in_data : head_data;
  end

endmodule
