// Core-side half of a register ring node. It turns each request into one access on the
// level's configuration port and raises the acknowledge with the status and read data.
// Only the ring reset clears it, so a core reset never clears data it has captured. A core
// reset seen at any edge between the request and the acknowledge ends the access as an abort.
module csch_ring_node_core (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        core_rst_n,
  input  wire        scan_en,
  input  wire        request,
  input  wire        access_write,
  input  wire [7:0]  access_addr,
  input  wire [15:0] access_data,
  output reg         acknowledge,
  output reg         abort,
  output reg  [15:0] read_data,
  output reg         cfg_valid,
  output reg         cfg_write,
  output reg  [7:0]  cfg_addr,
  output reg  [15:0] cfg_wdata,
  input  wire        cfg_ack,
  input  wire [15:0] cfg_rdata
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] WAIT_CFG = 2'd1;
  localparam [1:0] DONE = 2'd2;

  reg  [1:0] state;
  wire       request_sync;

  csch_sync2 u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  wire issue = state == IDLE && request_sync && core_rst_n;
  wire finish = state == WAIT_CFG && cfg_ack;

  // Handshake. While the core reset is active no access is issued, and a pending one is
  // not awaited, because the level's registers may already be cleared.
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      abort <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= issue;
      case (state)
        IDLE: begin
          if (request_sync) begin
            if (core_rst_n) begin
              state <= WAIT_CFG;
            end else begin
              state <= DONE;
              acknowledge <= 1'b1;
              abort <= 1'b1;
            end
          end
        end
        WAIT_CFG: begin
          if (!core_rst_n) begin
            state <= DONE;
            acknowledge <= 1'b1;
            abort <= 1'b1;
          end else if (cfg_ack) begin
            state <= DONE;
            acknowledge <= 1'b1;
            abort <= 1'b0;
          end
        end
        DONE: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          acknowledge <= 1'b0;
        end
      endcase
    end
  end

  // Access registers, loaded from fields that the ring side holds while the request is up
  wire access_clk;

  csch_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always @(posedge access_clk) begin
    cfg_write <= access_write;
    cfg_addr <= access_addr;
    cfg_wdata <= access_data;
  end

  // Read data, held through any later core reset
  wire read_clk;

  csch_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_data <= cfg_rdata;
  end

endmodule
