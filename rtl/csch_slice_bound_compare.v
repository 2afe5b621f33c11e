// Bound compare. A destination is admissible while its outstanding cells
// (granted less released) leave a positive signed budget under the bound.
// Every eligibility decision of the slice goes through an instance of this
// module, and nothing else in the slice uses its result.
module csch_slice_bound_compare (
  input  wire [15:0] outstanding,
  input  wire [14:0] bound,
  output wire        admissible
);

  wire [15:0] budget;

  assign budget = {1'b0, bound} - outstanding;
  assign admissible = ~budget[15] & (|budget[14:0]);

endmodule
