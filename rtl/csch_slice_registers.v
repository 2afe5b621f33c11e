// Configuration registers and status counters of the slice. An access on the
// cfg port is registered, performed in the next cycle and answered with
// cfg_ack in the cycle after that, two cycles after cfg_valid.
module csch_slice_registers (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        cfg_valid,
  input  wire        cfg_write,
  input  wire [7:0]  cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg         cfg_ack,
  output reg  [15:0] cfg_rdata,

  output reg  [14:0] bound,
  output wire        bound_written,
  output reg         picks_enabled,

  input  wire        sweeping,
  input  wire        refreshing,
  input  wire        picked,
  input  wire [6:0]  picked_window,
  input  wire        enqueue_applied,
  input  wire        occupancy_applied,
  input  wire [1:0]  invalid_reports
);

  localparam [7:0] ADDR_BOUND = 8'h00;
  localparam [7:0] ADDR_CONTROL = 8'h01;
  localparam [7:0] ADDR_STATUS = 8'h02;
  localparam [7:0] ADDR_GRANTED_CELLS = 8'h03;
  localparam [7:0] ADDR_PICKS = 8'h04;
  localparam [7:0] ADDR_ENQ_REPORTS = 8'h05;
  localparam [7:0] ADDR_OCC_REPORTS = 8'h06;
  localparam [7:0] ADDR_INVALID_REPORTS = 8'h07;

  // Port registers
  reg        request;
  reg        request_write;
  reg [7:0]  request_addr;
  reg [14:0] request_wdata;

  always @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_valid;
    end
  end

  always @(posedge clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_wdata <= cfg_wdata[14:0];
  end

  // Writable registers
  wire control_written;

  assign bound_written = request & request_write & (request_addr == ADDR_BOUND);
  assign control_written = request & request_write & (request_addr == ADDR_CONTROL);

  always @(posedge clk) begin
    if (!rst_n) begin
      bound <= 15'd0;
    end else if (bound_written) begin
      bound <= request_wdata[14:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      picks_enabled <= 1'b1;
    end else if (control_written) begin
      picks_enabled <= request_wdata[0];
    end
  end

  // Status counters, modulo 2^16
  reg [15:0] granted_cells;
  reg [15:0] picks;
  reg [15:0] enqueue_reports;
  reg [15:0] occupancy_reports;
  reg [15:0] invalid_count;

  wire counters_clk;

  csch_clock_gate u_counters_gate (
    .clk         (clk),
    .enable      (picked | enqueue_applied | occupancy_applied | (|invalid_reports) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (counters_clk)
  );

  always @(posedge counters_clk) begin
    if (!rst_n) begin
      granted_cells <= 16'd0;
      picks <= 16'd0;
      enqueue_reports <= 16'd0;
      occupancy_reports <= 16'd0;
      invalid_count <= 16'd0;
    end else begin
      granted_cells <= granted_cells + {9'd0, picked_window & {7{picked}}};
      picks <= picks + {15'd0, picked};
      enqueue_reports <= enqueue_reports + {15'd0, enqueue_applied};
      occupancy_reports <= occupancy_reports + {15'd0, occupancy_applied};
      invalid_count <= invalid_count + {14'd0, invalid_reports};
    end
  end

  // Read data and acknowledge
  reg [15:0] read_value;

  always @(*) begin
    case (request_addr)
      ADDR_BOUND: read_value = {1'b0, bound};
      ADDR_CONTROL: read_value = {15'd0, picks_enabled};
      ADDR_STATUS: read_value = {14'd0, refreshing, sweeping};
      ADDR_GRANTED_CELLS: read_value = granted_cells;
      ADDR_PICKS: read_value = picks;
      ADDR_ENQ_REPORTS: read_value = enqueue_reports;
      ADDR_OCC_REPORTS: read_value = occupancy_reports;
      ADDR_INVALID_REPORTS: read_value = invalid_count;
      default: read_value = 16'd0;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 16'd0;
    end else begin
      cfg_ack <= request;
      if (request && !request_write) begin
        cfg_rdata <= read_value;
      end
    end
  end

endmodule
