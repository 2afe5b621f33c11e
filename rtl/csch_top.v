// CSCH top level. Reports enter at the west and east input stages and are distributed along
// the south hub to the slice that owns each destination. The merge puts the slices' picks on
// the grant partition's two lanes, and the grant output queues drive the grant ports. Six ring
// nodes serve the registers, and the pass-through bus crosses in two register stages.
module csch_top (
  input  wire         core_clk,
  input  wire         ring_clk,
  input  wire         core_rst_n,
  input  wire         ring_rst_n,

  input  wire         enq_valid,
  output wire         enq_ready,
  input  wire [39:0]  enq_data,

  input  wire         occ0_valid,
  output wire         occ0_ready,
  input  wire [47:0]  occ0_data,
  input  wire         occ1_valid,
  output wire         occ1_ready,
  input  wire [47:0]  occ1_data,

  output wire         gnt0_valid,
  input  wire         gnt0_ready,
  output wire [63:0]  gnt0_data,
  output wire         gnt1_valid,
  input  wire         gnt1_ready,
  output wire [63:0]  gnt1_data,

  input  wire [511:0] thru_in,
  output wire [511:0] thru_out,

  input  wire         ring_in_valid,
  input  wire [31:0]  ring_in_data,
  output wire         ring_out_valid,
  output wire [31:0]  ring_out_data,

  input  wire         scan_en,
  input  wire         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [77:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [77:0]  scan_out
);

  // Resets
  wire [3:0] slice_rst_n;
  wire       grant_rst_n;
  wire       west_rst_n;
  wire       east_rst_n;
  wire       distribute_rst_n;
  wire       merge_rst_n;
  wire       hub_rst_n;
  wire       ring_side_rst_n;
  wire       ring_core_rst_n;

  csch_top_reset u_reset (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .slice_rst_n     (slice_rst_n),
    .grant_rst_n     (grant_rst_n),
    .west_rst_n      (west_rst_n),
    .east_rst_n      (east_rst_n),
    .distribute_rst_n      (distribute_rst_n),
    .merge_rst_n     (merge_rst_n),
    .hub_rst_n       (hub_rst_n),
    .ring_side_rst_n (ring_side_rst_n),
    .ring_core_rst_n (ring_core_rst_n)
  );

  // West enqueue input
  wire         enq_open;
  wire         enq_stage_ready;
  wire [3:0]   enq_room;
  wire [3:0]   enq_move_valid;
  wire [103:0] enq_move_data;
  wire [15:0]  enq_dropped;

  csch_top_enq_in u_enq_in (
    .clk           (core_clk),
    .rst_n         (west_rst_n),
    .scan_en       (scan_en),
    .open          (enq_open),
    .enq_valid     (enq_valid),
    .enq_ready     (enq_stage_ready),
    .enq_data      (enq_data),
    .room          (enq_room),
    .slice_valid   (enq_move_valid),
    .slice_data    (enq_move_data),
    .dropped_count (enq_dropped)
  );

  // East occupancy input
  wire         occ0_open;
  wire         occ0_stage_ready;
  wire [3:0]   occ0_room;
  wire [3:0]   occ0_move_valid;
  wire [167:0] occ0_move_data;
  wire         occ1_open;
  wire         occ1_stage_ready;
  wire [3:0]   occ1_room;
  wire [3:0]   occ1_move_valid;
  wire [167:0] occ1_move_data;
  wire [15:0]  occ_dropped;

  csch_top_occ_in u_occ_in (
    .clk              (core_clk),
    .rst_n            (east_rst_n),
    .scan_en          (scan_en),
    .occ0_open        (occ0_open),
    .occ0_valid       (occ0_valid),
    .occ0_ready       (occ0_stage_ready),
    .occ0_data        (occ0_data),
    .occ0_room        (occ0_room),
    .occ0_slice_valid (occ0_move_valid),
    .occ0_slice_data  (occ0_move_data),
    .occ1_open        (occ1_open),
    .occ1_valid       (occ1_valid),
    .occ1_ready       (occ1_stage_ready),
    .occ1_data        (occ1_data),
    .occ1_room        (occ1_room),
    .occ1_slice_valid (occ1_move_valid),
    .occ1_slice_data  (occ1_move_data),
    .dropped_count    (occ_dropped)
  );

  assign enq_ready = enq_stage_ready;
  assign occ0_ready = occ0_stage_ready;
  assign occ1_ready = occ1_stage_ready;

  // Distribution to the slices
  wire [3:0]   slice_enq_valid;
  wire [103:0] slice_enq_data;
  wire [3:0]   slice_enq_credit;
  wire [3:0]   slice_occ0_valid;
  wire [167:0] slice_occ0_data;
  wire [3:0]   slice_occ0_credit;
  wire [3:0]   slice_occ1_valid;
  wire [167:0] slice_occ1_data;
  wire [3:0]   slice_occ1_credit;

  csch_top_distribute #(
    .WIDTH (26),
    .DEPTH (4)
  ) u_enq_distribute (
    .clk          (core_clk),
    .rst_n        (distribute_rst_n),
    .scan_en      (scan_en),
    .in_valid     (enq_move_valid),
    .in_data      (enq_move_data),
    .room         (enq_room),
    .open         (enq_open),
    .slice_valid  (slice_enq_valid),
    .slice_data   (slice_enq_data),
    .slice_credit (slice_enq_credit)
  );

  csch_top_distribute #(
    .WIDTH (42),
    .DEPTH (4)
  ) u_occ0_distribute (
    .clk          (core_clk),
    .rst_n        (distribute_rst_n),
    .scan_en      (scan_en),
    .in_valid     (occ0_move_valid),
    .in_data      (occ0_move_data),
    .room         (occ0_room),
    .open         (occ0_open),
    .slice_valid  (slice_occ0_valid),
    .slice_data   (slice_occ0_data),
    .slice_credit (slice_occ0_credit)
  );

  csch_top_distribute #(
    .WIDTH (42),
    .DEPTH (4)
  ) u_occ1_distribute (
    .clk          (core_clk),
    .rst_n        (distribute_rst_n),
    .scan_en      (scan_en),
    .in_valid     (occ1_move_valid),
    .in_data      (occ1_move_data),
    .room         (occ1_room),
    .open         (occ1_open),
    .slice_valid  (slice_occ1_valid),
    .slice_data   (slice_occ1_data),
    .slice_credit (slice_occ1_credit)
  );

  // Merge onto the grant lanes
  wire [3:0]  pick_valid;
  wire [67:0] pick_data;
  wire [3:0]  pick_credit;
  wire        lane0_valid;
  wire [18:0] lane0_data;
  wire        lane0_credit;
  wire        lane0_opened;
  wire        lane1_valid;
  wire [18:0] lane1_data;
  wire        lane1_credit;
  wire        lane1_opened;

  csch_top_merge_lane #(
    .LANE (0)
  ) u_merge0 (
    .clk         (core_clk),
    .rst_n       (merge_rst_n),
    .scan_en     (scan_en),
    .pick_valid  (pick_valid[1:0]),
    .pick_data   (pick_data[33:0]),
    .pick_credit (pick_credit[1:0]),
    .lane_valid  (lane0_valid),
    .lane_data   (lane0_data),
    .lane_credit (lane0_credit),
    .opened      (lane0_opened)
  );

  csch_top_merge_lane #(
    .LANE (1)
  ) u_merge1 (
    .clk         (core_clk),
    .rst_n       (merge_rst_n),
    .scan_en     (scan_en),
    .pick_valid  (pick_valid[3:2]),
    .pick_data   (pick_data[67:34]),
    .pick_credit (pick_credit[3:2]),
    .lane_valid  (lane1_valid),
    .lane_data   (lane1_data),
    .lane_credit (lane1_credit),
    .opened      (lane1_opened)
  );

  // Grant output queues
  wire        grant0_valid;
  wire [63:0] grant0_data;
  wire        grant0_credit;
  wire        grant1_valid;
  wire [63:0] grant1_data;
  wire        grant1_credit;
  wire        port0_valid;
  wire        port1_valid;
  wire [38:0] port0_data;
  wire [38:0] port1_data;

  csch_top_grant_out u_grant_out0 (
    .clk        (core_clk),
    .rst_n      (merge_rst_n),
    .scan_en    (scan_en),
    .in_valid   (grant0_valid),
    .in_data    (grant0_data[38:0]),
    .in_credit  (grant0_credit),
    .port_valid (port0_valid),
    .port_data  (port0_data),
    .port_ready (gnt0_ready)
  );

  csch_top_grant_out u_grant_out1 (
    .clk        (core_clk),
    .rst_n      (merge_rst_n),
    .scan_en    (scan_en),
    .in_valid   (grant1_valid),
    .in_data    (grant1_data[38:0]),
    .in_credit  (grant1_credit),
    .port_valid (port1_valid),
    .port_data  (port1_data),
    .port_ready (gnt1_ready)
  );

  // Reserved grant bits are driven 0 here and not queued, so no register
  // waits on the partition's constant outputs.
  assign gnt0_valid = port0_valid;
  assign gnt0_data = {25'd0, port0_data};
  assign gnt1_valid = port1_valid;
  assign gnt1_data = {25'd0, port1_data};

  // Register ring, in the order top, slice 0, slice 1, grant partition, slice 2, slice 3.
  // Each node watches the core reset of the level that it accesses.
  wire        ring0_valid;
  wire [31:0] ring0_data;
  wire        ring1_valid;
  wire [31:0] ring1_data;
  wire        ring2_valid;
  wire [31:0] ring2_data;
  wire        ring5_valid;
  wire [31:0] ring5_data;
  wire        ring3_valid;
  wire [31:0] ring3_data;

  wire [5:0]   cfg_valid;
  wire [5:0]   cfg_write;
  wire [47:0]  cfg_addr;
  // The top's own registers are read-only, so node 0's write data goes nowhere.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [95:0]  cfg_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [5:0]   cfg_ack;
  wire [95:0]  cfg_rdata;

  csch_ring_node #(
    .NODE_ID (0)
  ) u_ring_node0 (
    .ring_clk        (ring_clk),
    .core_clk        (core_clk),
    .ring_rst_n      (ring_side_rst_n),
    .ring_core_rst_n (ring_core_rst_n),
    .core_rst_n      (hub_rst_n),
    .scan_en         (scan_en),
    .in_valid        (ring_in_valid),
    .in_data         (ring_in_data),
    .out_valid       (ring0_valid),
    .out_data        (ring0_data),
    .cfg_valid       (cfg_valid[0]),
    .cfg_write       (cfg_write[0]),
    .cfg_addr        (cfg_addr[7:0]),
    .cfg_wdata       (cfg_wdata[15:0]),
    .cfg_ack         (cfg_ack[0]),
    .cfg_rdata       (cfg_rdata[15:0])
  );

  csch_ring_node #(
    .NODE_ID (1)
  ) u_ring_node1 (
    .ring_clk        (ring_clk),
    .core_clk        (core_clk),
    .ring_rst_n      (ring_side_rst_n),
    .ring_core_rst_n (ring_core_rst_n),
    .core_rst_n      (slice_rst_n[0]),
    .scan_en         (scan_en),
    .in_valid        (ring0_valid),
    .in_data         (ring0_data),
    .out_valid       (ring1_valid),
    .out_data        (ring1_data),
    .cfg_valid       (cfg_valid[1]),
    .cfg_write       (cfg_write[1]),
    .cfg_addr        (cfg_addr[15:8]),
    .cfg_wdata       (cfg_wdata[31:16]),
    .cfg_ack         (cfg_ack[1]),
    .cfg_rdata       (cfg_rdata[31:16])
  );

  csch_ring_node #(
    .NODE_ID (2)
  ) u_ring_node2 (
    .ring_clk        (ring_clk),
    .core_clk        (core_clk),
    .ring_rst_n      (ring_side_rst_n),
    .ring_core_rst_n (ring_core_rst_n),
    .core_rst_n      (slice_rst_n[1]),
    .scan_en         (scan_en),
    .in_valid        (ring1_valid),
    .in_data         (ring1_data),
    .out_valid       (ring2_valid),
    .out_data        (ring2_data),
    .cfg_valid       (cfg_valid[2]),
    .cfg_write       (cfg_write[2]),
    .cfg_addr        (cfg_addr[23:16]),
    .cfg_wdata       (cfg_wdata[47:32]),
    .cfg_ack         (cfg_ack[2]),
    .cfg_rdata       (cfg_rdata[47:32])
  );

  csch_ring_node #(
    .NODE_ID (5)
  ) u_ring_node5 (
    .ring_clk        (ring_clk),
    .core_clk        (core_clk),
    .ring_rst_n      (ring_side_rst_n),
    .ring_core_rst_n (ring_core_rst_n),
    .core_rst_n      (grant_rst_n),
    .scan_en         (scan_en),
    .in_valid        (ring2_valid),
    .in_data         (ring2_data),
    .out_valid       (ring5_valid),
    .out_data        (ring5_data),
    .cfg_valid       (cfg_valid[5]),
    .cfg_write       (cfg_write[5]),
    .cfg_addr        (cfg_addr[47:40]),
    .cfg_wdata       (cfg_wdata[95:80]),
    .cfg_ack         (cfg_ack[5]),
    .cfg_rdata       (cfg_rdata[95:80])
  );

  csch_ring_node #(
    .NODE_ID (3)
  ) u_ring_node3 (
    .ring_clk        (ring_clk),
    .core_clk        (core_clk),
    .ring_rst_n      (ring_side_rst_n),
    .ring_core_rst_n (ring_core_rst_n),
    .core_rst_n      (slice_rst_n[2]),
    .scan_en         (scan_en),
    .in_valid        (ring5_valid),
    .in_data         (ring5_data),
    .out_valid       (ring3_valid),
    .out_data        (ring3_data),
    .cfg_valid       (cfg_valid[3]),
    .cfg_write       (cfg_write[3]),
    .cfg_addr        (cfg_addr[31:24]),
    .cfg_wdata       (cfg_wdata[63:48]),
    .cfg_ack         (cfg_ack[3]),
    .cfg_rdata       (cfg_rdata[63:48])
  );

  csch_ring_node #(
    .NODE_ID (4)
  ) u_ring_node4 (
    .ring_clk        (ring_clk),
    .core_clk        (core_clk),
    .ring_rst_n      (ring_side_rst_n),
    .ring_core_rst_n (ring_core_rst_n),
    .core_rst_n      (slice_rst_n[3]),
    .scan_en         (scan_en),
    .in_valid        (ring3_valid),
    .in_data         (ring3_data),
    .out_valid       (ring_out_valid),
    .out_data        (ring_out_data),
    .cfg_valid       (cfg_valid[4]),
    .cfg_write       (cfg_write[4]),
    .cfg_addr        (cfg_addr[39:32]),
    .cfg_wdata       (cfg_wdata[79:64]),
    .cfg_ack         (cfg_ack[4]),
    .cfg_rdata       (cfg_rdata[79:64])
  );

  // Top registers (node 0)
  csch_top_registers u_registers (
    .clk         (core_clk),
    .rst_n       (hub_rst_n),
    .scan_en     (scan_en),
    .cfg_valid   (cfg_valid[0]),
    .cfg_write   (cfg_write[0]),
    .cfg_addr    (cfg_addr[7:0]),
    .cfg_ack     (cfg_ack[0]),
    .cfg_rdata   (cfg_rdata[15:0]),
    .sweep_done  (enq_open && occ0_open && occ1_open && lane0_opened && lane1_opened),
    .enq_dropped (enq_dropped),
    .occ_dropped (occ_dropped)
  );

  // Slices
  csch_slice u_slice0 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_rst_n[0]),
    .enq_valid   (slice_enq_valid[0]),
    .enq_data    (slice_enq_data[25:0]),
    .enq_credit  (slice_enq_credit[0]),
    .occ0_valid  (slice_occ0_valid[0]),
    .occ0_data   (slice_occ0_data[41:0]),
    .occ0_credit (slice_occ0_credit[0]),
    .occ1_valid  (slice_occ1_valid[0]),
    .occ1_data   (slice_occ1_data[41:0]),
    .occ1_credit (slice_occ1_credit[0]),
    .pick_valid  (pick_valid[0]),
    .pick_data   (pick_data[16:0]),
    .pick_credit (pick_credit[0]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_write   (cfg_write[1]),
    .cfg_addr    (cfg_addr[15:8]),
    .cfg_wdata   (cfg_wdata[31:16]),
    .cfg_ack     (cfg_ack[1]),
    .cfg_rdata   (cfg_rdata[31:16]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:0]),
    .scan_out    (scan_out[11:0])
  );

  csch_slice u_slice1 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_rst_n[1]),
    .enq_valid   (slice_enq_valid[1]),
    .enq_data    (slice_enq_data[51:26]),
    .enq_credit  (slice_enq_credit[1]),
    .occ0_valid  (slice_occ0_valid[1]),
    .occ0_data   (slice_occ0_data[83:42]),
    .occ0_credit (slice_occ0_credit[1]),
    .occ1_valid  (slice_occ1_valid[1]),
    .occ1_data   (slice_occ1_data[83:42]),
    .occ1_credit (slice_occ1_credit[1]),
    .pick_valid  (pick_valid[1]),
    .pick_data   (pick_data[33:17]),
    .pick_credit (pick_credit[1]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_write   (cfg_write[2]),
    .cfg_addr    (cfg_addr[23:16]),
    .cfg_wdata   (cfg_wdata[47:32]),
    .cfg_ack     (cfg_ack[2]),
    .cfg_rdata   (cfg_rdata[47:32]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:12]),
    .scan_out    (scan_out[23:12])
  );

  csch_slice u_slice2 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_rst_n[2]),
    .enq_valid   (slice_enq_valid[2]),
    .enq_data    (slice_enq_data[77:52]),
    .enq_credit  (slice_enq_credit[2]),
    .occ0_valid  (slice_occ0_valid[2]),
    .occ0_data   (slice_occ0_data[125:84]),
    .occ0_credit (slice_occ0_credit[2]),
    .occ1_valid  (slice_occ1_valid[2]),
    .occ1_data   (slice_occ1_data[125:84]),
    .occ1_credit (slice_occ1_credit[2]),
    .pick_valid  (pick_valid[2]),
    .pick_data   (pick_data[50:34]),
    .pick_credit (pick_credit[2]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_write   (cfg_write[3]),
    .cfg_addr    (cfg_addr[31:24]),
    .cfg_wdata   (cfg_wdata[63:48]),
    .cfg_ack     (cfg_ack[3]),
    .cfg_rdata   (cfg_rdata[63:48]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[35:24]),
    .scan_out    (scan_out[35:24])
  );

  csch_slice u_slice3 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_rst_n[3]),
    .enq_valid   (slice_enq_valid[3]),
    .enq_data    (slice_enq_data[103:78]),
    .enq_credit  (slice_enq_credit[3]),
    .occ0_valid  (slice_occ0_valid[3]),
    .occ0_data   (slice_occ0_data[167:126]),
    .occ0_credit (slice_occ0_credit[3]),
    .occ1_valid  (slice_occ1_valid[3]),
    .occ1_data   (slice_occ1_data[167:126]),
    .occ1_credit (slice_occ1_credit[3]),
    .pick_valid  (pick_valid[3]),
    .pick_data   (pick_data[67:51]),
    .pick_credit (pick_credit[3]),
    .cfg_valid   (cfg_valid[4]),
    .cfg_write   (cfg_write[4]),
    .cfg_addr    (cfg_addr[39:32]),
    .cfg_wdata   (cfg_wdata[79:64]),
    .cfg_ack     (cfg_ack[4]),
    .cfg_rdata   (cfg_rdata[79:64]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[47:36]),
    .scan_out    (scan_out[47:36])
  );

  // Grant partition
  csch_grant u_grant (
    .core_clk     (core_clk),
    .core_rst_n   (grant_rst_n),
    .lane0_valid  (lane0_valid),
    .lane0_data   (lane0_data),
    .lane0_credit (lane0_credit),
    .lane1_valid  (lane1_valid),
    .lane1_data   (lane1_data),
    .lane1_credit (lane1_credit),
    .gnt0_valid   (grant0_valid),
    .gnt0_data    (grant0_data),
    .gnt0_credit  (grant0_credit),
    .gnt1_valid   (grant1_valid),
    .gnt1_data    (grant1_data),
    .gnt1_credit  (grant1_credit),
    .cfg_valid    (cfg_valid[5]),
    .cfg_write    (cfg_write[5]),
    .cfg_addr     (cfg_addr[47:40]),
    .cfg_wdata    (cfg_wdata[95:80]),
    .cfg_ack      (cfg_ack[5]),
    .cfg_rdata    (cfg_rdata[95:80]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[55:48]),
    .scan_out     (scan_out[55:48])
  );

  // Pass-through bus, north strip then south hub
  wire [511:0] thru_middle;

  csch_top_thru_stage u_thru_north (
    .clk     (core_clk),
    .bus_in  (thru_in),
    .bus_out (thru_middle)
  );

  csch_top_thru_stage u_thru_south (
    .clk     (core_clk),
    .bus_in  (thru_middle),
    .bus_out (thru_out)
  );

  // The top's own chains (core_clk 75:56, ring_clk 77:76) are stitched after synthesis.
  assign scan_out[77:56] = 22'd0;

endmodule
