// Plane choice for both grant lanes. One cycle ahead, the next cycle's loads are
// computed and compared in all pairs, ties going to the plane nearer at or after
// the pointer's next position, and the order is registered. In the cycle of the
// choice a balanced tournament over the enabled planes finds the first and the
// second plane in that order. Lane 0 takes the first, and lane 1 the second when
// lane 0 also chooses, else the first.
module csch_grant_select (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         choose0,
  input  wire         choose1,
  input  wire [6:0]   window0,
  input  wire [6:0]   window1,
  input  wire [127:0] drain,
  input  wire [15:0]  plane_enable,
  output wire [3:0]   plane0,
  output wire [3:0]   plane1,
  output wire [255:0] load
);

  reg  [255:0] plane_load;
  reg  [14:0]  at_or_after_pointer;
  reg  [15:0]  chosen0;
  reg  [15:0]  chosen1;

  wire [255:0] next_load;
  wire [14:0]  next_pointer;
  wire [15:0]  next_ordered;
  wire [255:0] ahead;
  wire [15:0]  winner;
  wire [15:0]  runner_up;

  // Pointer, as the mask of planes at or after it. Plane 15 always is, so its
  // bit is not stored.
  wire pointer_wraps = ~|at_or_after_pointer;
  wire advance = choose0 | choose1;

  assign next_pointer = !advance ? at_or_after_pointer :
                        pointer_wraps ? {15{1'b1}} :
                        {at_or_after_pointer[13:0], 1'b0};
  assign next_ordered = {1'b1, next_pointer};

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      at_or_after_pointer <= {15{1'b1}};
    end else begin
      at_or_after_pointer <= next_pointer;
    end
  end

  // Plane loads. A load below its drain rate drops to what is added in this
  // cycle, and any other load takes drain and window in one saturating sum.
  genvar p;
  generate
    for (p = 0; p < 16; p = p + 1) begin : plane
      wire [15:0] current = plane_load[16 * p +: 16];
      wire [7:0]  rate = drain[8 * p +: 8];
      wire [6:0]  window = ({7{chosen0[p]}} & window0) | ({7{chosen1[p]}} & window1);
      wire [15:0] added = {5'd0, window, 4'd0};
      wire        below = current < {8'd0, rate};
      wire [16:0] sum = {1'b0, current} - {9'd0, rate} + {1'b0, added};

      assign next_load[16 * p +: 16] = below ? added : (sum[16] ? 16'hffff : sum[15:0]);
    end
  endgenerate

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      plane_load <= 256'd0;
    end else begin
      plane_load <= next_load;
    end
  end

  assign load = plane_load;

  // Pairwise order for the next cycle. Bit 16i+j is set when plane i is ahead
  // of plane j, and only the pairs with i < j have a register.
  genvar i;
  genvar j;
  generate
    for (i = 0; i < 16; i = i + 1) begin : row
      for (j = 0; j < 16; j = j + 1) begin : column
        if (i < j) begin : stored
          wire lower = next_load[16 * i +: 16] < next_load[16 * j +: 16];
          wire equal = next_load[16 * i +: 16] == next_load[16 * j +: 16];
          wire tie_to_i = next_ordered[i] | ~next_ordered[j];
          reg  leads;

          always @(posedge core_clk) begin
            if (!core_rst_n) begin
              leads <= 1'b1;
            end else begin
              leads <= lower | (equal & tie_to_i);
            end
          end

          assign ahead[16 * i + j] = leads;
        end else if (i > j) begin : mirrored
          assign ahead[16 * i + j] = ~ahead[16 * j + i];
        end else begin : diagonal
          assign ahead[16 * i + j] = 1'b0;
        end
      end
    end
  endgenerate

  // Tournament over the registered order. Each level merges pairs of subtrees,
  // keeping for every plane whether it is still first or second of its subtree.
  // Planes enter at the leaves only through plane_enable.
  wire [15:0] first [0:4];
  wire [15:0] second [0:4];

  assign first[0] = plane_enable;
  assign second[0] = 16'd0;

  genvar level;
  generate
    for (level = 1; level <= 4; level = level + 1) begin : round
      for (i = 0; i < 16; i = i + 1) begin : entrant
        localparam integer HALF = 1 << (level - 1);
        localparam integer OTHER = (i / HALF) ^ 1;
        wire [HALF - 1:0] beaten_by_first;
        wire [HALF - 1:0] beaten_by_second;

        for (j = 0; j < HALF; j = j + 1) begin : rival
          localparam integer PLANE = OTHER * HALF + j;

          assign beaten_by_first[j] = first[level - 1][PLANE] & ahead[16 * PLANE + i];
          assign beaten_by_second[j] = second[level - 1][PLANE] & ahead[16 * PLANE + i];
        end

        wire lost = |beaten_by_first;
        wire lost_twice = |beaten_by_second;

        assign first[level][i] = first[level - 1][i] & ~lost;
        assign second[level][i] = (second[level - 1][i] & ~lost) |
                                  (first[level - 1][i] & lost & ~lost_twice);
      end
    end
  endgenerate

  assign winner = first[4];
  assign runner_up = second[4];

  // Choices
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      chosen0 <= 16'd0;
      chosen1 <= 16'd0;
    end else begin
      chosen0 <= choose0 ? winner : 16'd0;
      chosen1 <= choose1 ? (choose0 ? runner_up : winner) : 16'd0;
    end
  end

  // Plane numbers
  assign plane0[0] = |(chosen0 & 16'haaaa);
  assign plane0[1] = |(chosen0 & 16'hcccc);
  assign plane0[2] = |(chosen0 & 16'hf0f0);
  assign plane0[3] = |(chosen0 & 16'hff00);
  assign plane1[0] = |(chosen1 & 16'haaaa);
  assign plane1[1] = |(chosen1 & 16'hcccc);
  assign plane1[2] = |(chosen1 & 16'hf0f0);
  assign plane1[3] = |(chosen1 & 16'hff00);

endmodule
