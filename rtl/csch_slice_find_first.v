// Lowest set bit of a 32-bit vector, as a balanced tree
module csch_slice_find_first (
  input  wire [31:0] bits,
  output wire        found,
  output wire [4:0]  index
);

  // Pairs
  wire [15:0] any1;
  wire [15:0] index1;

  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : g_pair
      assign any1[k] = bits[2*k] | bits[2*k+1];
      assign index1[k] = ~bits[2*k];
    end
  endgenerate

  // Quads
  wire [7:0]  any2;
  wire [15:0] index2;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_quad
      assign any2[k] = any1[2*k] | any1[2*k+1];
      assign index2[2*k+1:2*k] = any1[2*k] ? {1'b0, index1[2*k]} : {1'b1, index1[2*k+1]};
    end
  endgenerate

  // Eights
  wire [3:0]  any3;
  wire [11:0] index3;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_eight
      assign any3[k] = any2[2*k] | any2[2*k+1];
      assign index3[3*k+2:3*k] = any2[2*k] ? {1'b0, index2[4*k+1:4*k]} : {1'b1, index2[4*k+3:4*k+2]};
    end
  endgenerate

  // Sixteens
  wire [1:0] any4;
  wire [7:0] index4;

  generate
    for (k = 0; k < 2; k = k + 1) begin : g_sixteen
      assign any4[k] = any3[2*k] | any3[2*k+1];
      assign index4[4*k+3:4*k] = any3[2*k] ? {1'b0, index3[6*k+2:6*k]} : {1'b1, index3[6*k+5:6*k+3]};
    end
  endgenerate

  assign found = any4[0] | any4[1];
  assign index = any4[0] ? {1'b0, index4[3:0]} : {1'b1, index4[7:4]};

endmodule
