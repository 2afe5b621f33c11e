// Netlist under test of the gate-level benches, chosen by LEVEL_csch_top,
// LEVEL_csch_slice or LEVEL_csch_grant. Every input starts at a defined value.

`ifdef LEVEL_csch_top

  localparam string LEVEL = "csch_top";
  localparam int SCAN_CHAINS = 78;

  logic core_clk = 0, ring_clk = 0;
  logic core_rst_n = 1, ring_rst_n = 1;
  logic test_mode = 0, scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  logic enq_valid = 0;
  logic [39:0] enq_data = '0;
  wire enq_ready;
  logic occ0_valid = 0, occ1_valid = 0;
  logic [47:0] occ0_data = '0, occ1_data = '0;
  wire occ0_ready, occ1_ready;

  logic gnt0_ready = 1, gnt1_ready = 1;
  wire gnt0_valid, gnt1_valid;
  wire [63:0] gnt0_data, gnt1_data;

  logic [511:0] thru_in = '0;
  wire [511:0] thru_out;

  logic ring_in_valid = 0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;

  csch_top dut (.*);

`elsif LEVEL_csch_slice

  localparam string LEVEL = "csch_slice";
  localparam int SCAN_CHAINS = 12;

  logic core_clk = 0;
  logic core_rst_n = 1;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  logic enq_valid = 0;
  logic [25:0] enq_data = '0;
  wire enq_credit;
  logic occ0_valid = 0, occ1_valid = 0;
  logic [41:0] occ0_data = '0, occ1_data = '0;
  wire occ0_credit, occ1_credit;

  logic pick_credit = 0;
  wire pick_valid;
  wire [16:0] pick_data;

  logic cfg_valid = 0, cfg_write = 0;
  logic [7:0] cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [15:0] cfg_rdata;

  csch_slice dut (.*);

`elsif LEVEL_csch_grant

  localparam string LEVEL = "csch_grant";
  localparam int SCAN_CHAINS = 8;

  logic core_clk = 0;
  logic core_rst_n = 1;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  logic lane0_valid = 0, lane1_valid = 0;
  logic [18:0] lane0_data = '0, lane1_data = '0;
  wire lane0_credit, lane1_credit;

  logic gnt0_credit = 0, gnt1_credit = 0;
  wire gnt0_valid, gnt1_valid;
  wire [63:0] gnt0_data, gnt1_data;

  logic cfg_valid = 0, cfg_write = 0;
  logic [7:0] cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [15:0] cfg_rdata;

  csch_grant dut (.*);

`else
  initial $fatal(1, "no level: define LEVEL_csch_top, LEVEL_csch_slice or LEVEL_csch_grant");
`endif
