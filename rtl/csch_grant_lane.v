// One grant lane's sequence counters. A pick reads its counter word in the cycle
// that its plane is chosen, takes the old counter as the grant's base sequence
// number one cycle later, and writes the advanced word back two cycles after
// that, on the macro's write parity. A pick of the same word two cycles younger
// reads before that write lands, so it takes the word from the write-back register.
module csch_grant_lane (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        scan_en,
  input  wire        read_enable,
  input  wire        parity,
  input  wire        sweep_active,
  input  wire [7:0]  sweep_address,

  input  wire        lane_valid,
  input  wire [18:0] lane_data,

  output wire        choose,
  output wire [6:0]  chosen_window,
  input  wire [3:0]  chosen_plane,

  output wire        grant_valid,
  output wire [38:0] grant,

  output wire        even_read,
  output wire        even_write,
  output wire [7:0]  even_address,
  output wire        odd_read,
  output wire        odd_write,
  output wire [7:0]  odd_address,
  output wire [63:0] memory_wdata,
  input  wire [63:0] even_rdata,
  input  wire [63:0] odd_rdata
);

  // Pick stage, the cycle of the plane choice and the read
  reg        pick_valid;
  reg [11:0] pick_dest;
  reg [6:0]  pick_window;

  // Read stage
  reg        read_valid;
  reg [11:0] read_dest;
  reg [6:0]  read_window;
  reg        read_forward;

  // Word stage
  reg        word_valid;
  reg [10:0] word_dest;
  reg [6:0]  word_window;
  reg [63:0] word_data;

  // Write-back stage
  reg        write_valid;
  reg        write_odd;
  reg [7:0]  write_address;
  reg [63:0] write_data;

  // Stage valids
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      pick_valid <= 1'b0;
      read_valid <= 1'b0;
      word_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      pick_valid <= lane_valid;
      read_valid <= pick_valid;
      word_valid <= read_valid;
      write_valid <= word_valid;
    end
  end

  // Lane port register
  always @(posedge core_clk) begin
    pick_dest <= lane_data[11:0];
    pick_window <= lane_data[18:12];
  end

  assign choose = pick_valid;
  assign chosen_window = read_window;

  // Into the read stage
  wire read_gated_clock;

  csch_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (pick_valid),
    .test_enable (scan_en),
    .gated_clk   (read_gated_clock)
  );

  always @(posedge read_gated_clock) begin
    read_dest <= pick_dest;
    read_window <= pick_window;
    read_forward <= word_valid & (pick_dest[10:2] == word_dest[10:2]);
  end

  // Base sequence number
  wire [63:0] stored_word = read_dest[10] ? odd_rdata : even_rdata;
  wire [63:0] current_word = read_forward ? write_data : stored_word;
  wire [15:0] base_sequence = current_word[16 * read_dest[1:0] +: 16];

  assign grant_valid = read_valid;
  assign grant = {base_sequence, read_window, chosen_plane, read_dest};

  // Into the word stage
  wire word_gated_clock;

  csch_clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (word_gated_clock)
  );

  always @(posedge word_gated_clock) begin
    word_dest <= read_dest[10:0];
    word_window <= read_window;
    word_data <= current_word;
  end

  // Counter advance
  wire [15:0] old_counter = word_data[16 * word_dest[1:0] +: 16];
  wire [15:0] new_counter = old_counter + {9'd0, word_window};
  reg  [63:0] advanced_word;

  always @(*) begin
    case (word_dest[1:0])
      2'd0: advanced_word = {word_data[63:16], new_counter};
      2'd1: advanced_word = {word_data[63:32], new_counter, word_data[15:0]};
      2'd2: advanced_word = {word_data[63:48], new_counter, word_data[31:0]};
      default: advanced_word = {new_counter, word_data[47:0]};
    endcase
  end

  // Into the write-back stage
  wire write_gated_clock;

  csch_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (write_gated_clock)
  );

  always @(posedge write_gated_clock) begin
    write_odd <= word_dest[10];
    write_address <= word_dest[9:2];
    write_data <= advanced_word;
  end

  // Macro ports
  wire write_back_even = write_valid & ~write_odd;
  wire write_back_odd = write_valid & write_odd;

  // The cycle parity gates each macro's reads and write-backs as well, so a
  // read and a write can never meet, whatever state precedes the reset.
  assign even_write = sweep_active | (write_back_even & parity);
  assign odd_write = sweep_active | (write_back_odd & ~parity);

  assign even_read = read_enable & ~sweep_active & pick_valid & ~pick_dest[10] & ~parity;
  assign odd_read = read_enable & ~sweep_active & pick_valid & pick_dest[10] & parity;

  assign even_address = sweep_active ? sweep_address :
                        write_back_even ? write_address :
                        pick_dest[9:2];
  assign odd_address = sweep_active ? sweep_address :
                       write_back_odd ? write_address :
                       pick_dest[9:2];
  assign memory_wdata = sweep_active ? 64'd0 : write_data;

endmodule
