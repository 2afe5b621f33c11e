// First compute stage. It applies a report to the forwarded counts and derives
// the outstanding cells, the in-flight count and the budget under the bound.
// Both outcomes of each occupancy compare are computed side by side, so the
// newer-than test only selects at the end.
module csch_slice_apply (
  input  wire [1:0]  kind,
  input  wire [31:0] payload,
  input  wire [15:0] backlog,
  input  wire [15:0] granted,
  input  wire [15:0] arrived,
  input  wire [15:0] released,
  input  wire [14:0] bound,

  output wire [15:0] new_backlog,
  output wire [15:0] new_arrived,
  output wire [15:0] new_released,
  output wire [15:0] outstanding,
  output wire [15:0] outstanding_after,
  output wire [15:0] inflight,
  output wire [15:0] budget
);

  localparam [1:0] KIND_ENQUEUE = 2'd1;
  localparam [1:0] KIND_OCCUPANCY = 2'd2;

  wire        enqueue;
  wire        occupancy;
  wire [15:0] cells;
  wire [15:0] report_arrived;
  wire [15:0] report_released;

  assign enqueue = (kind == KIND_ENQUEUE);
  assign occupancy = (kind == KIND_OCCUPANCY);
  assign cells = payload[15:0];
  assign report_arrived = payload[15:0];
  assign report_released = payload[31:16];

  // Newer modulo 2^16 (a step of 1 to 32,767)
  wire [15:0] arrived_step;
  wire [15:0] released_step;
  wire        take_arrived;
  wire        take_released;

  assign arrived_step = report_arrived - arrived;
  assign released_step = report_released - released;
  assign take_arrived = occupancy & ~arrived_step[15] & (|arrived_step[14:0]);
  assign take_released = occupancy & ~released_step[15] & (|released_step[14:0]);

  assign new_backlog = enqueue ? backlog + cells : backlog;
  assign new_arrived = take_arrived ? report_arrived : arrived;
  assign new_released = take_released ? report_released : released;

  // Both candidates of every difference
  wire [15:0] outstanding_kept;
  wire [15:0] outstanding_taken;
  wire [15:0] after_kept;
  wire [15:0] after_taken;
  wire [15:0] budget_kept;
  wire [15:0] budget_taken;
  wire [15:0] inflight_kept;
  wire [15:0] inflight_taken;

  assign outstanding_kept = granted - released;
  assign outstanding_taken = granted - report_released;
  assign after_kept = granted - released + 16'd64;
  assign after_taken = granted - report_released + 16'd64;
  assign budget_kept = {1'b0, bound} - granted + released;
  assign budget_taken = {1'b0, bound} - granted + report_released;
  assign inflight_kept = granted - arrived;
  assign inflight_taken = granted - report_arrived;

  assign outstanding = take_released ? outstanding_taken : outstanding_kept;
  assign outstanding_after = take_released ? after_taken : after_kept;
  assign budget = take_released ? budget_taken : budget_kept;
  assign inflight = take_arrived ? inflight_taken : inflight_kept;

endmodule
