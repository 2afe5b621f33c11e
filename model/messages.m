-- CSCH report, grant and cell messages of one slice

const
  DESTS: 1;
  BOUND_MAX: 3;
  WINDOW_MAX: 2;
  BACKLOG_MAX: 3;
  ENQ_CELLS_MAX: 2;
  OLD_CELLS_MAX: 3;

  -- Counts wrap at COUNT_RANGE as the 16-bit counts wrap at 2^16. BOUND_MAX
  -- stays below half of it, as the bound stays below 2^15.
  COUNT_RANGE: 8;
  HALF_RANGE: 4;

  DISCARD_OLD_CELLS: true;
  REFRESH_ON_RAISE: true;

type
  Dest: scalarset(DESTS);
  Count: 0..COUNT_RANGE-1;
  Signed: -HALF_RANGE..HALF_RANGE-1;
  Lag: -OLD_CELLS_MAX..HALF_RANGE-1+WINDOW_MAX;
  Bound: 0..BOUND_MAX;
  Budget: 0..BOUND_MAX+HALF_RANGE;
  Window: 0..WINDOW_MAX;
  Backlog: 0..BACKLOG_MAX;
  Cells: 1..ENQ_CELLS_MAX;
  Stream: 0..1;

  -- A report in a port is kept as the distance of its counts below the
  -- scheduler's granted count, so that its age can be bounded.
  OccReport: record
    dest: Dest;
    arrived_lag: Lag;
    released_lag: Lag;
  end;

  SchedEntry: record
    backlog: Backlog;
    granted: Count;
    arrived: Count;
    released: Count;
    eligible: boolean;
    refresh: boolean;
  end;

var
  bound: Bound;
  sched: array[Dest] of SchedEntry;

  -- undefined when empty
  occ_port: array[Stream] of OccReport;

  fabric: array[Dest] of array[Count] of boolean;
  old_cells: array[Dest] of 0..OLD_CELLS_MAX;

  fr_arrived: array[Dest] of Count;
  fr_released: array[Dest] of Count;
  fr_due: array[Dest] of boolean;

  -- Egress's next sequence number is always 0, because every count of a
  -- destination is moved down by one when egress releases a cell. All rules
  -- compare counts modulo the range, so the move changes no outcome.
  rob: array[Dest] of array[Count] of boolean;

  -- environment stopped: no reports from the queue manager, no register
  -- writes and no resets from here on
  quiet: boolean;

  -- checker state
  bound_high: Bound;
  bound_lowered: boolean;

-- modular counts

function distance(a: Count; b: Count): Count;
begin
  return (a + COUNT_RANGE - b) % COUNT_RANGE;
end;

function newer(a: Count; b: Count): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) < HALF_RANGE;
end;

function minus_one(a: Count): Count;
begin
  return (a + COUNT_RANGE - 1) % COUNT_RANGE;
end;

function signed(a: Count): Signed;
begin
  if a >= HALF_RANGE then
    return a - COUNT_RANGE;
  end;
  return a;
end;

function plus(a: Count; b: 0..COUNT_RANGE): Count;
begin
  return (a + b) % COUNT_RANGE;
end;

-- scheduler

function budget(d: Dest): Budget;
var used: Signed;
begin
  used := signed(distance(sched[d].granted, sched[d].released));
  if used >= bound then
    return 0;
  end;
  return bound - used;
end;

function admissible(d: Dest): boolean;
begin
  return sched[d].backlog > 0 & budget(d) > 0;
end;

function min3(a: Budget; b: Budget; c: Budget): Budget;
begin
  if a <= b & a <= c then
    return a;
  elsif b <= c then
    return b;
  end;
  return c;
end;

function cells_in_fabric(d: Dest): 0..COUNT_RANGE;
var n: 0..COUNT_RANGE;
begin
  n := 0;
  for s: Count do
    if fabric[d][s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function rob_empty(d: Dest): boolean;
begin
  return forall s: Count do !rob[d][s] end;
end;

function drained(): boolean;
begin
  return (forall s: Stream do isundefined(occ_port[s].dest) end)
       & (forall d: Dest do
            (sched[d].backlog = 0 | bound = 0)
            & sched[d].released = sched[d].granted
            & !sched[d].refresh
            & cells_in_fabric(d) = 0
            & old_cells[d] = 0
            & rob_empty(d)
            & !fr_due[d]
          end);
end;

procedure reset_core();
begin
  bound := 0;
  bound_high := 0;
  bound_lowered := false;
  undefine occ_port;
  for d: Dest do
    sched[d].backlog := 0;
    sched[d].granted := 0;
    sched[d].arrived := 0;
    sched[d].released := 0;
    sched[d].eligible := false;
    sched[d].refresh := false;
    fr_arrived[d] := 0;
    fr_released[d] := 0;
    for s: Count do
      rob[d][s] := false;
    end;
    fr_due[d] := false;
  end;
end;

startstate "after reset"
begin
  quiet := false;
  reset_core();
  for d: Dest do
    old_cells[d] := 0;
    for s: Count do
      fabric[d][s] := false;
    end;
  end;
end;

-- enqueue reports

ruleset d: Dest; c: Cells do
  rule "scheduler takes enqueue report"
    !quiet & sched[d].backlog + c <= BACKLOG_MAX
  ==>
  begin
    sched[d].backlog := sched[d].backlog + c;
    sched[d].eligible := admissible(d);
  end;
end;

-- fabric receive reports

ruleset s: Stream; d: Dest do
  rule "fabric receive sends occupancy report"
    fr_due[d] & isundefined(occ_port[s].dest)
  ==>
  begin
    occ_port[s].dest := d;
    occ_port[s].arrived_lag := signed(distance(sched[d].granted, fr_arrived[d]));
    occ_port[s].released_lag := signed(distance(sched[d].granted, fr_released[d]));
    fr_due[d] := false;
  end;
end;

ruleset s: Stream do
  rule "scheduler takes occupancy report"
    !isundefined(occ_port[s].dest)
  ==>
  var d: Dest;
      arrived: Count;
      released: Count;
  begin
    d := occ_port[s].dest;
    arrived := (sched[d].granted + COUNT_RANGE - occ_port[s].arrived_lag) % COUNT_RANGE;
    released := (sched[d].granted + COUNT_RANGE - occ_port[s].released_lag) % COUNT_RANGE;
    assert !newer(released, arrived) "release ahead of arrival";
    -- Counting cells from before a reset is what brings such reports, so
    -- the variant that counts them is left to the bound check.
    assert !DISCARD_OLD_CELLS | !newer(arrived, sched[d].granted) "occupancy report ahead of grants";
    if newer(arrived, sched[d].arrived) then
      sched[d].arrived := arrived;
    end;
    if newer(released, sched[d].released) then
      sched[d].released := released;
    end;
    sched[d].eligible := admissible(d);
    undefine occ_port[s];
  end;
end;

-- A report may wait on one stream while grants go on. We assume that its
-- counts never fall half the count range behind the granted count, because
-- the scheduler would then take them for newer ones.
assume "reports within half the count range"
  forall s: Stream do
    isundefined(occ_port[s].dest)
    | (occ_port[s].arrived_lag < HALF_RANGE & occ_port[s].released_lag < HALF_RANGE)
  end;

-- pick and grant

ruleset d: Dest do
  rule "scheduler picks"
    sched[d].eligible
  ==>
  var window: Window;
      seq: Count;
  begin
    window := min3(sched[d].backlog, budget(d), WINDOW_MAX);
    if window = 0 then
      assert bound_lowered "void pick without a lowered bound";
    else
      sched[d].backlog := sched[d].backlog - window;
      sched[d].granted := plus(sched[d].granted, window);
      for s: Stream do
        if !isundefined(occ_port[s].dest) then
          if occ_port[s].dest = d then
            occ_port[s].arrived_lag := occ_port[s].arrived_lag + window;
            occ_port[s].released_lag := occ_port[s].released_lag + window;
          end;
        end;
      end;
      assert signed(distance(sched[d].granted, sched[d].released)) <= bound "grant over bound";
      for i: 1..WINDOW_MAX do
        if i <= window then
          seq := plus(sched[d].granted, COUNT_RANGE - i);
          assert !fabric[d][seq] & !rob[d][seq] "sequence number in use";
          fabric[d][seq] := true;
        end;
      end;
    end;
    sched[d].eligible := admissible(d);
  end;
end;

-- fabric and egress

ruleset d: Dest; s: Count do
  rule "cell arrives"
    fabric[d][s]
  ==>
  begin
    fabric[d][s] := false;
    assert s < BOUND_MAX "cell beyond the reorder buffer";
    assert !rob[d][s] "duplicate cell";
    rob[d][s] := true;
    fr_arrived[d] := plus(fr_arrived[d], 1);
    fr_due[d] := true;
  end;
end;

ruleset d: Dest do
  rule "cell from before the reset arrives"
    old_cells[d] > 0
  ==>
  begin
    old_cells[d] := old_cells[d] - 1;
    if !DISCARD_OLD_CELLS then
      fr_arrived[d] := plus(fr_arrived[d], 1);
      fr_released[d] := plus(fr_released[d], 1);
      fr_due[d] := true;
    end;
  end;
end;

procedure move_down(d: Dest);
begin
  sched[d].granted := minus_one(sched[d].granted);
  sched[d].arrived := minus_one(sched[d].arrived);
  sched[d].released := minus_one(sched[d].released);
  fr_arrived[d] := minus_one(fr_arrived[d]);
  fr_released[d] := minus_one(fr_released[d]);
  for s: 0..COUNT_RANGE-2 do
    fabric[d][s] := fabric[d][s + 1];
    rob[d][s] := rob[d][s + 1];
  end;
  fabric[d][COUNT_RANGE-1] := false;
  rob[d][COUNT_RANGE-1] := false;
end;

ruleset d: Dest do
  rule "egress releases in order"
    rob[d][0]
  ==>
  begin
    rob[d][0] := false;
    fr_released[d] := plus(fr_released[d], 1);
    fr_due[d] := true;
    move_down(d);
  end;
end;

-- registers

ruleset b: Bound do
  rule "software writes BOUND"
    !quiet & b != bound
  ==>
  begin
    if b < bound then
      bound_lowered := true;
    end;
    if b < bound | REFRESH_ON_RAISE then
      for d: Dest do
        sched[d].refresh := true;
      end;
    end;
    bound := b;
    if b > bound_high then
      bound_high := b;
    end;
  end;
end;

ruleset d: Dest do
  rule "refresh reaches destination"
    sched[d].refresh
  ==>
  begin
    sched[d].eligible := admissible(d);
    sched[d].refresh := false;
  end;
end;

-- core reset

rule "core reset"
  !quiet & forall d: Dest do old_cells[d] + cells_in_fabric(d) <= OLD_CELLS_MAX end
==>
begin
  for d: Dest do
    old_cells[d] := old_cells[d] + cells_in_fabric(d);
    for s: Count do
      fabric[d][s] := false;
    end;
  end;
  reset_core();
end;

-- quiescence

rule "environment stops"
  !quiet
==>
begin
  quiet := true;
end;

-- With the environment stopped every other rule makes progress, so a state
-- in which nothing is enabled is a deadlock unless this rule is.
rule "drained"
  quiet & drained()
==>
begin
end;

-- properties

-- Counts run from egress's next sequence number, so granted is the number
-- of cells granted and not yet released by egress.
invariant "cells within bound"
  forall d: Dest do
    sched[d].granted <= bound_high
  end;

invariant "scheduler view within bound"
  bound_lowered
  | forall d: Dest do
      signed(distance(sched[d].granted, sched[d].released)) <= bound
    end;

invariant "sequence numbers gapless"
  forall d: Dest do
    forall s: Count do
      ((s < sched[d].granted) = (fabric[d][s] | rob[d][s]))
      & !(fabric[d][s] & rob[d][s])
    end
  end;
