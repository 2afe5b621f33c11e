// Ring-side half of a register ring node, one frame register on the ring. While idle the node
// takes a read or write addressed to it off the ring and raises a request to the core-side
// half. On the acknowledge it keeps the status and data and drops the request, and after the
// acknowledge has fallen it sends the response in the first empty slot.
module csch_ring_node_ring #(
  parameter NODE_ID = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [31:0] in_data,
  output reg         out_valid,
  output reg  [31:0] out_data,
  output reg         request,
  output reg         access_write,
  output reg  [7:0]  access_addr,
  output reg  [15:0] access_data,
  input  wire        acknowledge,
  input  wire        abort,
  input  wire [15:0] read_data
);

  localparam [3:0] NODE = NODE_ID;
  localparam [3:0] KIND_READ = 4'd1;
  localparam [3:0] KIND_WRITE = 4'd2;
  localparam [3:0] KIND_READ_DATA = 4'd9;
  localparam [3:0] KIND_WRITE_DONE = 4'd10;
  localparam [3:0] KIND_ABORT = 4'd11;
  localparam [3:0] KIND_BUSY = 4'd12;

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] WAIT_ACK = 2'd1;
  localparam [1:0] WAIT_RELEASE = 2'd2;
  localparam [1:0] RESPOND = 2'd3;

  reg  [1:0]  state;
  reg  [3:0]  response_kind;
  reg  [15:0] response_data;
  wire        acknowledge_sync;

  csch_sync2 u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // Frame decode
  wire [3:0] in_kind = in_data[31:28];
  wire       for_node = in_valid && (in_kind == KIND_READ || in_kind == KIND_WRITE) && in_data[27:24] == NODE;
  wire       take = for_node && state == IDLE;
  wire       busy = for_node && state != IDLE;
  wire       released = state == RESPOND || (state == WAIT_RELEASE && !acknowledge_sync);
  wire       respond = released && !in_valid;
  wire       capture = state == WAIT_ACK && acknowledge_sync;

  // Handshake. The request rises on the edge that loads the fields. The core side registers
  // the fields only after the request has passed its two synchronizer flops, which leaves
  // them more than a core cycle to settle.
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= WAIT_ACK;
            request <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (acknowledge_sync) begin
            state <= WAIT_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (respond) begin
            state <= IDLE;
          end else if (released) begin
            state <= RESPOND;
          end
        end
      endcase
    end
  end

  // Frame register, with requests for a busy node sent on as busy frames
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= (in_valid && !take) || respond;
    end
  end

  always @(posedge clk) begin
    if (busy) begin
      out_data <= {KIND_BUSY, in_data[27:0]};
    end else if (respond) begin
      out_data <= {response_kind, NODE, access_addr, response_data};
    end else begin
      out_data <= in_data;
    end
  end

  // Held request, stable while the request is up
  wire access_clk;

  csch_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always @(posedge access_clk) begin
    access_write <= in_kind == KIND_WRITE;
    access_addr <= in_data[23:16];
    access_data <= in_data[15:0];
  end

  // Response, from the core side's held status and data
  wire response_clk;

  csch_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always @(posedge response_clk) begin
    if (abort) begin
      response_kind <= KIND_ABORT;
    end else if (access_write) begin
      response_kind <= KIND_WRITE_DONE;
    end else begin
      response_kind <= KIND_READ_DATA;
    end
    if (abort || access_write) begin
      response_data <= access_data;
    end else begin
      response_data <= read_data;
    end
  end

endmodule
