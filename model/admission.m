-- CSCH slice admission pipeline, one rule firing per core_clk edge

const
  BANKS: 2;
  DESTS: 3;
  BOUND: 2;
  WINDOW_MAX: 1;
  BACKLOG_MAX: 2;

  -- Destinations below HOT_DESTS hold more backlog and budget than a run
  -- can use, so they stay eligible after their own picks. Their words keep
  -- only a bit that every operation flips, so that a lost update still shows.
  HOT_DESTS: 2;

  PASS_LIMIT: 2 * DESTS;
  HOLD_POINTER_ON_MASK: true;

  NONE: DESTS;

type
  Dest: 0..DESTS-1;
  Choice: 0..DESTS;
  Bank: 0..BANKS-1;
  Parity: 0..1;
  Used: 0..BOUND;
  Backlog: 0..BACKLOG_MAX;
  Mask: enum { MASK_NONE, MASK_EVEN, MASK_ODD };
  Kind: enum { PICK, ENQ, OCC };

  -- Count and occupancy words of one destination. Both are read and
  -- written on the same edges, so one record holds them. Granted and
  -- released are kept as their difference (used).
  Entry: record
    backlog: Backlog;
    used: Used;
    flip: boolean;
  end;

  -- For an occupancy report, rel is how far its released count lies below
  -- the granted count that the pick port has sent, saturated at BOUND.
  Op: record
    kind: Kind;
    dest: Dest;
    rel: Used;
    entry: Entry;
  end;

  Writeback: record
    dest: Dest;
    entry: Entry;
  end;

  -- report arriving in an edge: 0 none, then an enqueue report for each
  -- destination, then an occupancy report for each destination
  Arrival: 0..2*DESTS;

var
  mem: array[Dest] of Entry;
  eligible: array[Dest] of boolean;

  -- bank report queues and pipeline registers, undefined when empty
  queue: array[Bank] of Op;
  read_op: Op;
  compute_op: Op;
  writeback: Writeback;

  pick_started: boolean;
  pick_winner: Dest;
  pick_holds_pointer: boolean;
  pick_waiting: Dest;
  last_winner: Dest;
  last_mask: Mask;
  next_parity: Parity;

  -- checker state
  port_entry: array[Dest] of Entry;
  picks_ahead: array[Bank] of 0..3;
  masked_skips: 0..2;
  passed_over: array[Dest] of 0..PASS_LIMIT;

-- destinations and banks

function hot(d: Dest): boolean;
begin
  return d < HOT_DESTS;
end;

function bank_of(d: Dest): Bank;
begin
  return d % BANKS;
end;

function parity_of(d: Dest): Parity;
begin
  return bank_of(d) % 2;
end;

function mask_of(p: Parity): Mask;
begin
  if p = 0 then
    return MASK_EVEN;
  end;
  return MASK_ODD;
end;

-- counts

function admissible(d: Dest; e: Entry): boolean;
begin
  return hot(d) | (e.backlog > 0 & e.used < BOUND);
end;

function min_used(n: 0..BOUND+WINDOW_MAX): Used;
begin
  if n > BOUND then
    return BOUND;
  end;
  return n;
end;

function window_of(d: Dest; e: Entry): 0..WINDOW_MAX;
var w: 0..WINDOW_MAX;
begin
  w := WINDOW_MAX;
  if hot(d) then
    return w;
  end;
  if e.backlog < w then
    w := e.backlog;
  end;
  if BOUND - e.used < w then
    w := BOUND - e.used;
  end;
  return w;
end;

procedure apply(var e: Entry; o: Op; w: 0..WINDOW_MAX);
begin
  if hot(o.dest) then
    e.flip := !e.flip;
  else
    switch o.kind
    case PICK:
      e.backlog := e.backlog - w;
      e.used := e.used + w;
    case ENQ:
      e.backlog := e.backlog + 1;
    case OCC:
      if o.rel < e.used then
        e.used := o.rel;
      end;
    end;
  end;
end;

-- what the destination holds once every computed operation is written
function current(d: Dest): Entry;
begin
  if !isundefined(writeback.dest) then
    if writeback.dest = d then
      return writeback.entry;
    end;
  end;
  return mem[d];
end;

function backlog_of(d: Dest): Backlog;
var e: Entry;
begin
  e := current(d);
  return e.backlog;
end;

function used_of(d: Dest): Used;
var e: Entry;
begin
  e := current(d);
  return e.used;
end;

function same_as_port(d: Dest): boolean;
var e: Entry;
begin
  e := current(d);
  return e = port_entry[d];
end;

function op_is(o: Op; k: Kind; d: Dest): boolean;
begin
  if isundefined(o.dest) then
    return false;
  end;
  return o.kind = k & o.dest = d;
end;

function pick_in_flight(d: Dest): boolean;
begin
  return (!isundefined(pick_waiting) & pick_waiting = d)
       | op_is(read_op, PICK, d)
       | op_is(compute_op, PICK, d);
end;

function enq_pending(d: Dest): 0..3;
var n: 0..3;
begin
  n := 0;
  if op_is(read_op, ENQ, d) then n := n + 1; end;
  if op_is(compute_op, ENQ, d) then n := n + 1; end;
  if op_is(queue[bank_of(d)], ENQ, d) then n := n + 1; end;
  return n;
end;

-- pick

-- round-robin pick over the banks that the mask leaves in, NONE if empty
function pick_from(bits: array[Dest] of boolean; mask: Mask): Choice;
var d: Dest;
    winner: Choice;
begin
  winner := NONE;
  for i: 1..DESTS do
    d := (last_winner + i) % DESTS;
    if winner = NONE & bits[d] & mask_of(parity_of(d)) != mask then
      winner := d;
    end;
  end;
  return winner;
end;

-- whether the first eligible destination in round-robin order is masked out
function mask_passes_turn(bits: array[Dest] of boolean; mask: Mask): boolean;
var d: Dest;
    found: boolean;
    passes: boolean;
begin
  found := false;
  passes := false;
  for i: 1..DESTS do
    d := (last_winner + i) % DESTS;
    if !found & bits[d] then
      found := true;
      passes := mask_of(parity_of(d)) = mask;
    end;
  end;
  return passes;
end;

function pick_mask(waiting: array[Bank] of Op): Mask;
var even: boolean;
    odd: boolean;
begin
  even := !isundefined(waiting[0].dest);
  odd := !isundefined(waiting[1].dest);
  if even & odd then
    if last_mask = MASK_EVEN then
      return MASK_ODD;
    end;
    return MASK_EVEN;
  elsif even then
    if last_mask = MASK_EVEN then
      return MASK_NONE;
    end;
    return MASK_EVEN;
  elsif odd then
    if last_mask = MASK_ODD then
      return MASK_NONE;
    end;
    return MASK_ODD;
  end;
  return MASK_NONE;
end;

-- report arrivals

function arrival_dest(a: Arrival): Dest;
begin
  return (a - 1) % DESTS;
end;

function arrival_kind(a: Arrival): Kind;
begin
  if a <= DESTS then
    return ENQ;
  end;
  return OCC;
end;

-- A bank queue takes a report while it is empty or its head issues in the
-- same edge. The queue manager keeps each backlog within BACKLOG_MAX.
function arrival_fits(a: Arrival): boolean;
var d: Dest;
    b: Bank;
    head_leaves: boolean;
begin
  d := arrival_dest(a);
  b := bank_of(d);
  if hot(d) & arrival_kind(a) = OCC then
    return false;
  end;
  head_leaves := next_parity = b
               & isundefined(pick_waiting)
               & !(pick_started & !isundefined(pick_winner)
                   & parity_of(pick_winner) = next_parity);
  if !isundefined(queue[b].dest) & !head_leaves then
    return false;
  end;
  if arrival_kind(a) = ENQ & !hot(d) then
    return backlog_of(d) + enq_pending(d) < BACKLOG_MAX;
  end;
  return true;
end;

startstate "after memory sweep"
begin
  for d: Dest do
    mem[d].backlog := 0;
    mem[d].used := 0;
    mem[d].flip := false;
    port_entry[d] := mem[d];
    eligible[d] := hot(d);
    passed_over[d] := 0;
  end;
  undefine queue;
  undefine read_op;
  undefine compute_op;
  undefine writeback;
  pick_started := false;
  undefine pick_winner;
  pick_holds_pointer := false;
  undefine pick_waiting;
  last_winner := DESTS - 1;
  last_mask := MASK_NONE;
  next_parity := 0;
  for b: Bank do
    picks_ahead[b] := 0;
  end;
  masked_skips := 0;
end;

ruleset arrival: Arrival; start_pick: boolean do
  rule "clock edge"
    (!start_pick | !pick_started) & (arrival = 0 | arrival_fits(arrival))
  ==>
  var d: Dest;
      e: Entry;
      w: 0..WINDOW_MAX;
      b: Bank;
      mask: Mask;
      winner: Choice;
      bits: array[Dest] of boolean;
      captured: Op;
      result: Writeback;
      issued: Op;
      committing: boolean;
  begin
    -- pick start, on the state of this cycle
    if start_pick then
      bits := eligible;
      mask := pick_mask(queue);
      winner := pick_from(bits, mask);
    end;

    -- capture read data, forwarding from the write-back register
    undefine captured;
    if !isundefined(read_op.dest) then
      d := read_op.dest;
      if !isundefined(compute_op.dest) then
        assert compute_op.dest != d "forwarding source not yet in write-back";
      end;
      captured := read_op;
      captured.entry := mem[d];
      if !isundefined(writeback.dest) then
        if writeback.dest = d then
          captured.entry := writeback.entry;
        end;
      end;
    end;

    -- compute
    undefine result;
    if !isundefined(compute_op.dest) then
      d := compute_op.dest;
      e := compute_op.entry;
      if !isundefined(writeback.dest) & writeback.dest = d then
        assert e = writeback.entry "operation missed an older result";
      else
        assert e = mem[d] "operation missed an older result";
      end;
      w := 0;
      if compute_op.kind = PICK then
        w := window_of(d, e);
        assert w > 0 "void pick";
        -- younger occupancy reports now lie further below granted
        if op_is(queue[bank_of(d)], OCC, d) then
          queue[bank_of(d)].rel := min_used(queue[bank_of(d)].rel + w);
        end;
        if op_is(captured, OCC, d) then
          captured.rel := min_used(captured.rel + w);
        end;
      end;
      apply(e, compute_op, w);
      apply(port_entry[d], compute_op, w);
      assert e.used <= BOUND "grant over bound";
      -- A report leaves the bit alone while the destination's own pick is
      -- in flight, so that the pick cannot be repeated on stale counts.
      if compute_op.kind = PICK | !pick_in_flight(d) then
        eligible[d] := admissible(d, e);
      end;
      result.dest := d;
      result.entry := e;
    end;

    -- issue into the slot of this edge
    undefine issued;
    committing := pick_started & !isundefined(pick_winner);
    if !isundefined(pick_waiting) then
      assert parity_of(pick_waiting) = next_parity "pick lost its slot";
      issued.kind := PICK;
      issued.dest := pick_waiting;
      undefine pick_waiting;
    elsif committing then
      if parity_of(pick_winner) = next_parity then
        issued.kind := PICK;
        issued.dest := pick_winner;
      else
        pick_waiting := pick_winner;
      end;
    end;
    b := next_parity;
    if !isundefined(queue[b].dest) then
      if isundefined(issued.dest) then
        issued := queue[b];
        undefine queue[b];
        picks_ahead[b] := 0;
      else
        picks_ahead[b] := picks_ahead[b] + 1;
        assert picks_ahead[b] <= 2 "report behind more than two picks";
      end;
    end;
    if !isundefined(issued.dest) then
      if issued.kind != OCC then
        issued.rel := 0;
      end;
      if !isundefined(writeback.dest) then
        assert bank_of(writeback.dest) != bank_of(issued.dest) "read meets write";
      end;
    end;

    -- write-back register to memory
    if !isundefined(writeback.dest) then
      mem[writeback.dest] := writeback.entry;
    end;

    read_op := issued;
    compute_op := captured;
    writeback := result;

    -- Commit clears the winner's bit after any update in this edge.
    if committing then
      eligible[pick_winner] := false;
      if !pick_holds_pointer then
        last_winner := pick_winner;
      end;
    end;

    if start_pick then
      pick_started := true;
      last_mask := mask;
      -- A masked pick that passes over the destination whose turn it was
      -- leaves the pointer, so that destination wins the next pick.
      pick_holds_pointer := HOLD_POINTER_ON_MASK & mask_passes_turn(bits, mask);
      if winner = NONE then
        undefine pick_winner;
      else
        pick_winner := winner;
      end;
      if winner = NONE & exists x: Dest do bits[x] end then
        masked_skips := masked_skips + 1;
        assert masked_skips <= 1 "picks starved by reports";
      else
        masked_skips := 0;
      end;
      for x: Dest do
        if bits[x] & x != winner then
          assert passed_over[x] < PASS_LIMIT "destination starved";
          passed_over[x] := passed_over[x] + 1;
        else
          passed_over[x] := 0;
        end;
      end;
    else
      pick_started := false;
      undefine pick_winner;
      pick_holds_pointer := false;
    end;

    -- report arrival
    if arrival > 0 then
      d := arrival_dest(arrival);
      b := bank_of(d);
      queue[b].kind := arrival_kind(arrival);
      queue[b].dest := d;
      queue[b].rel := 0;
    end;

    next_parity := 1 - next_parity;
  end;
end;

-- properties

invariant "bound"
  forall d: Dest do
    used_of(d) <= BOUND
  end;

invariant "counts agree with the ports"
  forall d: Dest do
    same_as_port(d)
  end;

invariant "eligibility up to date"
  forall d: Dest do
    pick_in_flight(d)
    | eligible[d] = (hot(d) | (backlog_of(d) > 0 & used_of(d) < BOUND))
  end;
