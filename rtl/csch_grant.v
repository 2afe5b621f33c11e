// Grant partition. Picks of slices 0 and 1 arrive on lane 0 and those of slices
// 2 and 3 on lane 1. Each pick gets a plane from the least-loaded choice and its
// base sequence number from its destination's counter in the macro of its slice,
// and leaves as a grant through the lane's output buffer.
module csch_grant (
  input  wire        core_clk,
  input  wire        core_rst_n,

  input  wire        lane0_valid,
  input  wire [18:0] lane0_data,
  output wire        lane0_credit,
  input  wire        lane1_valid,
  input  wire [18:0] lane1_data,
  output wire        lane1_credit,

  output wire        gnt0_valid,
  output wire [63:0] gnt0_data,
  input  wire        gnt0_credit,
  output wire        gnt1_valid,
  output wire [63:0] gnt1_data,
  input  wire        gnt1_credit,

  input  wire        cfg_valid,
  input  wire        cfg_write,
  input  wire [7:0]  cfg_addr,
  input  wire [15:0] cfg_wdata,
  output wire        cfg_ack,
  output wire [15:0] cfg_rdata,

  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // The reset port is registered like the other ports, so the logic here
  // leaves reset one cycle after the port does. Reads alone are held off by the
  // port itself, so that no power-up state can put a read beside a sweep write
  // before the register has taken the reset.
  reg  reset_n;
  wire read_enable = core_rst_n;

  always @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // Slot parity. The first cycle out of the registered reset is cycle 1 at the
  // port, so the register starts odd.
  reg parity;

  always @(posedge core_clk) begin
    if (!reset_n) begin
      parity <= 1'b1;
    end else begin
      parity <= ~parity;
    end
  end

  // Memory sweep. It writes every macro in every cycle, not on the write parity
  // alone, to finish in 256 cycles. No read can meet it, because the lanes get
  // no credit before it ends.
  reg       sweep_active;
  reg [7:0] sweep_address;
  wire      sweep_gated_clock;

  csch_clock_gate u_sweep_gate (
    .clk         (core_clk),
    .enable      (sweep_active | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (sweep_gated_clock)
  );

  always @(posedge sweep_gated_clock) begin
    if (!reset_n) begin
      sweep_active <= 1'b1;
      sweep_address <= 8'd0;
    end else begin
      sweep_active <= sweep_address != 8'hff;
      sweep_address <= sweep_address + 8'd1;
    end
  end

  // Lanes
  wire        choose0;
  wire        choose1;
  wire [6:0]  chosen0_window;
  wire [6:0]  chosen1_window;
  wire [3:0]  chosen0_plane;
  wire [3:0]  chosen1_plane;
  wire        grant0_valid;
  wire        grant1_valid;
  wire [38:0] grant0;
  wire [38:0] grant1;

  wire [3:0]  memory_read;
  wire [3:0]  memory_write;
  wire [31:0] memory_address;
  wire [63:0] lane0_wdata;
  wire [63:0] lane1_wdata;
  wire [255:0] memory_rdata;

  csch_grant_lane u_lane0 (
    .core_clk      (core_clk),
    .core_rst_n    (reset_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .parity        (parity),
    .sweep_active  (sweep_active),
    .sweep_address (sweep_address),
    .lane_valid    (lane0_valid),
    .lane_data     (lane0_data),
    .choose        (choose0),
    .chosen_window (chosen0_window),
    .chosen_plane  (chosen0_plane),
    .grant_valid   (grant0_valid),
    .grant         (grant0),
    .even_read     (memory_read[0]),
    .even_write    (memory_write[0]),
    .even_address  (memory_address[7:0]),
    .odd_read      (memory_read[1]),
    .odd_write     (memory_write[1]),
    .odd_address   (memory_address[15:8]),
    .memory_wdata  (lane0_wdata),
    .even_rdata    (memory_rdata[63:0]),
    .odd_rdata     (memory_rdata[127:64])
  );

  csch_grant_lane u_lane1 (
    .core_clk      (core_clk),
    .core_rst_n    (reset_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .parity        (parity),
    .sweep_active  (sweep_active),
    .sweep_address (sweep_address),
    .lane_valid    (lane1_valid),
    .lane_data     (lane1_data),
    .choose        (choose1),
    .chosen_window (chosen1_window),
    .chosen_plane  (chosen1_plane),
    .grant_valid   (grant1_valid),
    .grant         (grant1),
    .even_read     (memory_read[2]),
    .even_write    (memory_write[2]),
    .even_address  (memory_address[23:16]),
    .odd_read      (memory_read[3]),
    .odd_write     (memory_write[3]),
    .odd_address   (memory_address[31:24]),
    .memory_wdata  (lane1_wdata),
    .even_rdata    (memory_rdata[191:128]),
    .odd_rdata     (memory_rdata[255:192])
  );

  // Sequence counters, macro k for slice k
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : counters
      csch_sram_256x64 u_sram (
        .clk      (core_clk),
        .read_en  (memory_read[k]),
        .write_en (memory_write[k]),
        .addr     (memory_address[8 * k +: 8]),
        .wdata    ((k < 2) ? lane0_wdata : lane1_wdata),
        .rdata    (memory_rdata[64 * k +: 64])
      );
    end
  endgenerate

  // Plane choice
  wire [127:0] drain;
  wire [255:0] load;

  // Every plane takes part. The plane-disable register of the next revision
  // enters here, as the inverse of its bits.
  wire [15:0] plane_enable = 16'hffff;

  csch_grant_select u_select (
    .core_clk     (core_clk),
    .core_rst_n   (reset_n),
    .choose0      (choose0),
    .choose1      (choose1),
    .window0      (chosen0_window),
    .window1      (chosen1_window),
    .drain        (drain),
    .plane_enable (plane_enable),
    .plane0       (chosen0_plane),
    .plane1       (chosen1_plane),
    .load         (load)
  );

  // Output buffers
  csch_grant_buffer u_buffer0 (
    .core_clk     (core_clk),
    .core_rst_n   (reset_n),
    .scan_en      (scan_en),
    .sweep_active (sweep_active),
    .grant_valid  (grant0_valid),
    .grant        (grant0),
    .lane_credit  (lane0_credit),
    .gnt_valid    (gnt0_valid),
    .gnt_data     (gnt0_data),
    .gnt_credit   (gnt0_credit)
  );

  csch_grant_buffer u_buffer1 (
    .core_clk     (core_clk),
    .core_rst_n   (reset_n),
    .scan_en      (scan_en),
    .sweep_active (sweep_active),
    .grant_valid  (grant1_valid),
    .grant        (grant1),
    .lane_credit  (lane1_credit),
    .gnt_valid    (gnt1_valid),
    .gnt_data     (gnt1_data),
    .gnt_credit   (gnt1_credit)
  );

  // Registers
  csch_grant_config u_config (
    .core_clk     (core_clk),
    .core_rst_n   (reset_n),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .sweep_active (sweep_active),
    .load         (load),
    .sent0        (gnt0_valid),
    .sent0_odd    (gnt0_data[10]),
    .sent0_window (gnt0_data[22:16]),
    .sent1        (gnt1_valid),
    .sent1_odd    (gnt1_data[10]),
    .sent1_window (gnt1_data[22:16]),
    .drain        (drain)
  );

endmodule
