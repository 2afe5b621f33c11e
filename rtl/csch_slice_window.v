// Second compute stage. It finds the pick's window, the new counts and the
// destination's eligibility. A window is min(backlog, budget, 64), so it is
// 64 when both are 64 or more and otherwise the smaller of two values below
// 64. Only six-bit compares sit ahead of the adders.
module csch_slice_window (
  input  wire        pick,
  input  wire [15:0] backlog,
  input  wire [15:0] granted,
  input  wire [15:0] outstanding,
  input  wire [15:0] outstanding_after,
  input  wire [15:0] inflight,
  input  wire [15:0] budget,
  input  wire [14:0] bound,

  output wire [6:0]  window,
  output wire [15:0] new_backlog,
  output wire [15:0] new_granted,
  output wire [14:0] credit,
  output wire [15:0] new_inflight,
  output wire        eligible
);

  wire budget_positive;
  wire budget_large;
  wire backlog_any;
  wire backlog_large;
  wire grantable;
  wire backlog_smaller;
  wire full_window;

  assign budget_positive = ~budget[15] & (|budget[14:0]);
  assign budget_large = ~budget[15] & (|budget[14:6]);
  assign backlog_any = |backlog;
  assign backlog_large = |backlog[15:6];
  assign grantable = pick & backlog_any & budget_positive;
  assign backlog_smaller = (backlog[5:0] <= budget[5:0]);
  assign full_window = backlog_large & budget_large;

  assign window = ~grantable ? 7'd0 :
                  full_window ? 7'd64 :
                  (~backlog_large & (budget_large | backlog_smaller)) ? {1'b0, backlog[5:0]} :
                  {1'b0, budget[5:0]};

  assign new_backlog = backlog - {9'd0, window};
  assign new_granted = granted + {9'd0, window};
  assign credit = budget_positive ? budget[14:0] - {8'd0, window} : 15'd0;
  assign new_inflight = inflight + {9'd0, window};

  // Eligibility. After a window below 64 the backlog or the budget is used
  // up, so a pick leaves its destination eligible only after a full window,
  // with backlog left and the bound still above the outstanding cells.
  wire within_now;
  wire within_after;

  csch_slice_bound_compare u_compare_now (
    .outstanding (outstanding),
    .bound       (bound),
    .admissible  (within_now)
  );

  csch_slice_bound_compare u_compare_after (
    .outstanding (outstanding_after),
    .bound       (bound),
    .admissible  (within_after)
  );

  assign eligible = pick ? (grantable & full_window & (backlog != 16'd64) & within_after) : (backlog_any & within_now);

endmodule
