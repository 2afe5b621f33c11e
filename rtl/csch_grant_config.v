// Configuration and status registers of the grant partition
module csch_grant_config (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         scan_en,

  input  wire         cfg_valid,
  input  wire         cfg_write,
  input  wire [7:0]   cfg_addr,
  input  wire [15:0]  cfg_wdata,
  output reg          cfg_ack,
  output reg  [15:0]  cfg_rdata,

  input  wire         sweep_active,
  input  wire [255:0] load,
  input  wire         sent0,
  input  wire         sent0_odd,
  input  wire [6:0]   sent0_window,
  input  wire         sent1,
  input  wire         sent1_odd,
  input  wire [6:0]   sent1_window,

  output wire [127:0] drain
);

  // Request register
  reg        request_valid;
  reg        request_write;
  reg [7:0]  request_address;
  reg [7:0]  request_data;
  wire       request_gated_clock;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  csch_clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (request_gated_clock)
  );

  always @(posedge request_gated_clock) begin
    request_write <= cfg_write;
    request_address <= cfg_addr;
    request_data <= cfg_wdata[7:0];
  end

  // Drain rates
  genvar p;
  generate
    for (p = 0; p < 16; p = p + 1) begin : plane
      reg  [7:0] rate;
      wire       gated_clock;

      csch_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (~core_rst_n | (request_valid & request_write & (request_address == p))),
        .test_enable (scan_en),
        .gated_clk   (gated_clock)
      );

      always @(posedge gated_clock) begin
        if (!core_rst_n) begin
          rate <= 8'h80;
        end else begin
          rate <= request_data;
        end
      end

      assign drain[8 * p +: 8] = rate;
    end
  endgenerate

  // Grant counts, taken as grants leave
  reg  [15:0] lane0_grants;
  reg  [15:0] lane1_grants;
  wire [63:0] slice_cells;
  wire [3:0]  slice_sent;

  assign slice_sent[0] = sent0 & ~sent0_odd;
  assign slice_sent[1] = sent0 & sent0_odd;
  assign slice_sent[2] = sent1 & ~sent1_odd;
  assign slice_sent[3] = sent1 & sent1_odd;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : slice
      reg  [15:0] cells;
      wire        gated_clock;
      wire [6:0]  window = (k < 2) ? sent0_window : sent1_window;

      csch_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (~core_rst_n | slice_sent[k]),
        .test_enable (scan_en),
        .gated_clk   (gated_clock)
      );

      always @(posedge gated_clock) begin
        if (!core_rst_n) begin
          cells <= 16'd0;
        end else begin
          cells <= cells + {9'd0, window};
        end
      end

      assign slice_cells[16 * k +: 16] = cells;
    end
  endgenerate

  wire lane0_gated_clock;
  wire lane1_gated_clock;

  csch_clock_gate u_lane0_gate (
    .clk         (core_clk),
    .enable      (~core_rst_n | sent0),
    .test_enable (scan_en),
    .gated_clk   (lane0_gated_clock)
  );

  csch_clock_gate u_lane1_gate (
    .clk         (core_clk),
    .enable      (~core_rst_n | sent1),
    .test_enable (scan_en),
    .gated_clk   (lane1_gated_clock)
  );

  always @(posedge lane0_gated_clock) begin
    if (!core_rst_n) begin
      lane0_grants <= 16'd0;
    end else begin
      lane0_grants <= lane0_grants + 16'd1;
    end
  end

  always @(posedge lane1_gated_clock) begin
    if (!core_rst_n) begin
      lane1_grants <= 16'd0;
    end else begin
      lane1_grants <= lane1_grants + 16'd1;
    end
  end

  // Read data
  reg [15:0] read_value;

  always @(*) begin
    read_value = 16'd0;
    if (request_address[7:4] == 4'h0) begin
      read_value = {8'd0, drain[8 * request_address[3:0] +: 8]};
    end else if (request_address[7:4] == 4'h2) begin
      read_value = load[16 * request_address[3:0] +: 16];
    end else begin
      case (request_address)
        8'h11: read_value = {15'd0, sweep_active};
        8'h12: read_value = slice_cells[15:0];
        8'h13: read_value = slice_cells[31:16];
        8'h14: read_value = slice_cells[47:32];
        8'h15: read_value = slice_cells[63:48];
        8'h16: read_value = lane0_grants;
        8'h17: read_value = lane1_grants;
        default: read_value = 16'd0;
      endcase
    end
  end

  // Answer two cycles after the request
  wire answer_gated_clock;

  csch_clock_gate u_answer_gate (
    .clk         (core_clk),
    .enable      (~core_rst_n | request_valid),
    .test_enable (scan_en),
    .gated_clk   (answer_gated_clock)
  );

  always @(posedge answer_gated_clock) begin
    if (!core_rst_n) begin
      cfg_rdata <= 16'd0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= request_valid;
    end
  end

endmodule
