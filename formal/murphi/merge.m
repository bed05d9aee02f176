-- Merge loop of the component engine, one rule per core clock cycle

-- At the start of every line the loop's tables are copied into a sequential
-- reference, which runs the line procedure on them in one step. At the end of
-- the line the loop's tables must match it, and every decision and code must
-- come out in the reference's order. CONFIG selects one of two size sets, and
-- a FAULT value other than 0 selects a planted fault. A cover tagged with a
-- size set is removed by the run script when the other set is checked.

const
  -- size sets
  CONFIG_MERGES: 0;
  CONFIG_FORCED: 1;
  CONFIG_SWAPS: 2;

  CONFIG: 0;
  FAULT: 0;

  -- sizes
  WIDTH: 5;
  LINES: CONFIG = CONFIG_SWAPS ? 4 : 3;
  RUNS: 3;
  SLOTS: 3;
  TICKETS: 2;
  COUNT_MODULO: 8;

  -- delays in lines and cycles
  HOLD: 1;
  HORIZON: CONFIG = CONFIG_MERGES ? 3 : (CONFIG = CONFIG_FORCED ? 2 : 4);
  VOTE_STAGES: 5;

  -- queue depths and limits
  UNION_DEPTH: 4;
  CODE_DEPTH: 1;
  DECISION_LIMIT: 2;

  -- planted faults
  FAULT_NO_ENTRY_BYPASS: 1;
  FAULT_NO_STATS_BYPASS: 2;
  FAULT_EARLY_CODE: 3;
  FAULT_NO_RELINK: 4;
  FAULT_NO_SWAP: 5;

  -- hops a find may walk: one after the relink pass, three in a scan
  HOPS_SCAN: 3;
  HOPS_AFTER_PASS: 1;

  -- codes
  CODE_REJECT: 0;
  CODE_KEEP: 1;
  CODE_TICKET: 2;

type
  column_t: 0..WIDTH-1;
  mask_t: 0..31;
  line_t: 0..LINES;
  run_t: 0..RUNS-1;
  runs_t: 0..RUNS;
  slot_t: 0..SLOTS-1;
  slots_t: 0..SLOTS;
  label_t: 0..SLOTS;
  ticket_t: 0..TICKETS-1;
  tickets_t: 0..TICKETS;
  code_t: 0..TICKETS+1;
  count_t: 0..COUNT_MODULO-1;

  stats_t: record
    n: count_t;
    top: line_t;
    xtop: column_t;
  end;

  link_kind_t: enum { LINK_OPEN, LINK_ABSORBED, LINK_DECIDED };
  link_t: record
    kind: link_kind_t;
    has_ticket: boolean;
    ticket: ticket_t;
    parent: slot_t;
    xlast: column_t;
    mark: boolean;
  end;

  op_kind_t: enum { OP_TOUCH, OP_PASS, OP_RUN, OP_FORCE, OP_WRITE, OP_FLUSH };
  op_t: record
    kind: op_kind_t;
    label: label_t;
    upper: run_t;
    lower: run_t;
    last: boolean;
  end;

  use_t: enum { USE_NONE, USE_LOAD, USE_ADD, USE_VOTE };

  find_phase_t: enum { FIND_LOOK, FIND_READ, FIND_DONE };
  stage1_t: record
    valid: boolean;
    op: op_t;
    phase: find_phase_t;
    at: slot_t;
    hops: slots_t;
    data: link_t;
    root: label_t;
    entry: link_t;
  end;

  stage2_t: record
    valid: boolean;
    op: op_t;
    root: label_t;
    entry: link_t;
    waiting: boolean;
  end;

  stage3_t: record
    valid: boolean;
    write_back: boolean;
    write_slot: slot_t;
    read: boolean;
    read_slot: slot_t;
    read_data: stats_t;
    use: use_t;
    has_ticket: boolean;
    ticket: ticket_t;
    run_end: boolean;
    run_new: boolean;
    lower: run_t;
    label: label_t;
  end;

  vote_t: record
    valid: boolean;
    slot: slot_t;
    has_ticket: boolean;
    ticket: ticket_t;
    keep: boolean;
  end;

  union_kind_t: enum { UNION_FREE, UNION_ROOT, UNION_JOINED };
  union_t: record
    kind: union_kind_t;
    decided: boolean;
    keep: boolean;
    parent: ticket_t;
  end;

  union_write_t: record
    ticket: ticket_t;
    entry: union_t;
  end;

  ring_entry_t: record
    slot: slot_t;
    line: line_t;
  end;

  ring_t: record
    entry: array[slot_t] of ring_entry_t;
    used: slots_t;
    free: slots_t;
  end;

  forced_t: record
    entry: array[slot_t] of slot_t;
    used: slots_t;
    last: label_t;
  end;

  phase_t: enum { PHASE_START, PHASE_FORCED, PHASE_SCAN, PHASE_WRITE, PHASE_END };

  decision_t: record
    slot: slot_t;
    stats: stats_t;
  end;

var
  -- controller and generator
  phase: phase_t;
  line: line_t;
  upper_mask: mask_t;
  lower_mask: mask_t;
  issue: 0..RUNS+SLOTS;
  upper_run: runs_t;
  lower_run: runs_t;
  upper_touched: boolean;
  flushed: boolean;

  -- tables
  link: array[slot_t] of link_t;
  stats: array[slot_t] of stats_t;
  keep: array[slot_t] of boolean;
  ring: ring_t;
  forced: forced_t;
  upper_label: array[run_t] of label_t;
  lower_label: array[run_t] of label_t;
  unions: array[ticket_t] of union_t;
  pool_next: tickets_t;

  -- pipeline
  stage0: record valid: boolean; op: op_t; end;
  stage1: stage1_t;
  stage2: stage2_t;
  stage3: stage3_t;
  vote: array[1..VOTE_STAGES] of vote_t;
  cached: boolean;
  cache_slot: slot_t;
  cache_entry: link_t;
  accumulator: stats_t;
  run_survivor: boolean;
  last_link_valid: boolean;
  last_link_slot: slot_t;
  last_link_entry: link_t;
  last_stats_valid: boolean;
  last_stats_slot: slot_t;
  last_stats_data: stats_t;
  absorbed_line: boolean;

  -- queues to the band and the union tables
  union_queue: array[0..UNION_DEPTH-1] of union_write_t;
  union_used: 0..UNION_DEPTH;
  codes_waiting: 0..CODE_DEPTH;
  records_waiting: 0..DECISION_LIMIT;

  -- reference
  ref_link: array[slot_t] of link_t;
  ref_stats: array[slot_t] of stats_t;
  ref_keep: array[slot_t] of boolean;
  ref_ring: ring_t;
  ref_forced: forced_t;
  ref_label: array[run_t] of label_t;
  ref_union: array[ticket_t] of union_t;
  ref_pool_next: tickets_t;
  expected_decision: array[0..SLOTS-1] of decision_t;
  expected_decisions: slots_t;
  decisions_seen: slots_t;
  expected_code: array[run_t] of code_t;
  expected_codes: runs_t;
  codes_seen: runs_t;
  votes_seen: slots_t;


-- Line geometry

function pixel(mask: mask_t; x: column_t): boolean;
var
  bits: mask_t;
begin
  bits := mask;
  for k: column_t do
    if k < x then bits := bits / 2; end;
  end;
  return bits % 2 = 1;
end;

function run_count(mask: mask_t): runs_t;
var
  count: runs_t;
begin
  count := 0;
  for x: column_t do
    if pixel(mask, x) & (x = 0 | !pixel(mask, x - 1)) then count := count + 1; end;
  end;
  return count;
end;

function run_start(mask: mask_t; r: run_t): column_t;
var
  count: runs_t;
begin
  count := 0;
  for x: column_t do
    if pixel(mask, x) & (x = 0 | !pixel(mask, x - 1)) then
      if count = r then return x; end;
      count := count + 1;
    end;
  end;
  error "run does not exist";
end;

function run_end(mask: mask_t; r: run_t): column_t;
var
  x: column_t;
begin
  x := run_start(mask, r);
  while x < WIDTH - 1 & pixel(mask, x + 1) do
    x := x + 1;
  end;
  return x;
end;

function touch(upper: run_t; lower: run_t): boolean;
begin
  return run_start(upper_mask, upper) <= run_end(lower_mask, lower) + 1
       & run_end(upper_mask, upper) + 1 >= run_start(lower_mask, lower);
end;

function run_stats(lower: run_t): stats_t;
var
  result: stats_t;
begin
  result.n := (run_end(lower_mask, lower) - run_start(lower_mask, lower) + 1) % COUNT_MODULO;
  result.top := line;
  result.xtop := run_start(lower_mask, lower);
  return result;
end;

function merged(a: stats_t; b: stats_t): stats_t;
var
  result: stats_t;
begin
  result.n := (a.n + b.n) % COUNT_MODULO;
  if a.top < b.top | (a.top = b.top & a.xtop <= b.xtop) then
    result.top := a.top;
    result.xtop := a.xtop;
  else
    result.top := b.top;
    result.xtop := b.xtop;
  end;
  return result;
end;

function voted(s: stats_t): boolean;
begin
  return s.n % 2 = 1;
end;

function mark_of(y: line_t): boolean;
begin
  return y % 2 = 1;
end;


-- Free ring

-- Slots between the head and the free end are free. Slots pushed in line z
-- become free at the start of line z + HOLD + 1.
procedure ring_push(var r: ring_t; s: slot_t);
begin
  assert r.used < SLOTS "free ring overflow";
  r.entry[r.used].slot := s;
  r.entry[r.used].line := line;
  r.used := r.used + 1;
end;

procedure ring_pop(var r: ring_t; var s: label_t);
begin
  if r.free = 0 then
    s := SLOTS;
  else
    s := r.entry[0].slot;
    for i: slot_t do
      if i > 0 & i < r.used then
        assert r.entry[i].slot != s "slot twice in the free ring";
      end;
    end;
    for i: slot_t do
      if i + 1 < SLOTS then r.entry[i] := r.entry[i+1]; end;
    end;
    undefine r.entry[SLOTS-1];
    r.used := r.used - 1;
    r.free := r.free - 1;
  end;
end;

procedure ring_return(var r: ring_t);
begin
  while r.free < r.used & r.entry[r.free].line + HOLD + 1 <= line do
    undefine r.entry[r.free].line;
    r.free := r.free + 1;
  end;
end;

function ring_state(r: ring_t; s: slot_t): 0..LINES+2;
begin
  for i: slot_t do
    if i < r.used then
      if r.entry[i].slot = s then
        if i < r.free then return 1; else return r.entry[i].line + 2; end;
      end;
    end;
  end;
  return 0;
end;


-- Reference line procedure

function ref_find(s: slot_t): slot_t;
var
  root: slot_t;
  steps: slots_t;
begin
  root := s;
  steps := 0;
  while ref_link[root].kind = LINK_ABSORBED do
    assert steps < SLOTS "reference link chain has a cycle";
    root := ref_link[root].parent;
    steps := steps + 1;
  end;
  return root;
end;

procedure ref_decide(s: slot_t);
begin
  ref_link[s].kind := LINK_DECIDED;
  ref_keep[s] := voted(ref_stats[s]);
  if ref_link[s].has_ticket then
    ref_union[ref_link[s].ticket].decided := true;
    ref_union[ref_link[s].ticket].keep := ref_keep[s];
  end;
  undefine ref_link[s].xlast;
  undefine ref_link[s].mark;
  ring_push(ref_ring, s);
  expected_decision[expected_decisions].slot := s;
  expected_decision[expected_decisions].stats := ref_stats[s];
  expected_decisions := expected_decisions + 1;
end;

procedure ref_absorb(absorbed: slot_t; survivor: slot_t);
begin
  ref_stats[survivor] := merged(ref_stats[survivor], ref_stats[absorbed]);
  if ref_link[absorbed].has_ticket then
    if ref_link[survivor].has_ticket then
      ref_union[ref_link[absorbed].ticket].kind := UNION_JOINED;
      ref_union[ref_link[absorbed].ticket].parent := ref_link[survivor].ticket;
      undefine ref_union[ref_link[absorbed].ticket].decided;
      undefine ref_union[ref_link[absorbed].ticket].keep;
    else
      ref_link[survivor].has_ticket := true;
      ref_link[survivor].ticket := ref_link[absorbed].ticket;
    end;
  end;
  ref_link[absorbed].kind := LINK_ABSORBED;
  ref_link[absorbed].parent := survivor;
  undefine ref_link[absorbed].has_ticket;
  undefine ref_link[absorbed].ticket;
  undefine ref_link[absorbed].xlast;
  undefine ref_link[absorbed].mark;
  ring_push(ref_ring, absorbed);
end;

-- The survivor's slot goes to a root that already has a run on the line. The
-- tickets follow the specification's survivor, as in ref_absorb.
procedure ref_swap(outer: slot_t; survivor: slot_t);
begin
  ref_stats[outer] := merged(ref_stats[survivor], ref_stats[outer]);
  if ref_link[outer].has_ticket then
    if ref_link[survivor].has_ticket then
      ref_union[ref_link[outer].ticket].kind := UNION_JOINED;
      ref_union[ref_link[outer].ticket].parent := ref_link[survivor].ticket;
      undefine ref_union[ref_link[outer].ticket].decided;
      undefine ref_union[ref_link[outer].ticket].keep;
      ref_link[outer].ticket := ref_link[survivor].ticket;
    end;
  elsif ref_link[survivor].has_ticket then
    ref_link[outer].has_ticket := true;
    ref_link[outer].ticket := ref_link[survivor].ticket;
  end;
  ref_link[survivor].kind := LINK_ABSORBED;
  ref_link[survivor].parent := outer;
  undefine ref_link[survivor].has_ticket;
  undefine ref_link[survivor].ticket;
  undefine ref_link[survivor].xlast;
  undefine ref_link[survivor].mark;
  ring_push(ref_ring, survivor);
end;

-- Relink pass: the slots waiting on the ring, newest first, each absorbed
-- slot pointed at its parent's parent. The parent must be a root or already
-- point at one.
procedure relink(var l: array[slot_t] of link_t; r: ring_t);
var
  s: slot_t;
  p: slot_t;
begin
  for i := SLOTS-1 to 0 by -1 do
    if i >= r.free & i < r.used then
      s := r.entry[i].slot;
      if l[s].kind = LINK_ABSORBED then
        p := l[s].parent;
        if l[p].kind = LINK_ABSORBED then
          assert l[l[p].parent].kind != LINK_ABSORBED "relink pass met a parent two hops from its root";
          l[s].parent := l[p].parent;
        end;
      end;
    end;
  end;
end;

-- The forced decisions of the reference do not use the forced queue. They
-- take every open component at the horizon in increasing (y0, xtop).
function next_forced(): label_t;
var
  best: label_t;
begin
  best := SLOTS;
  for s: slot_t do
    if ring_state(ref_ring, s) = 0 then
      if ref_link[s].kind = LINK_OPEN & ref_stats[s].top + HORIZON <= line then
        if best = SLOTS then
          best := s;
        elsif ref_stats[s].top < ref_stats[best].top
            | (ref_stats[s].top = ref_stats[best].top & ref_stats[s].xtop < ref_stats[best].xtop) then
          best := s;
        end;
      end;
    end;
  end;
  return best;
end;

procedure reference_line();
var
  survivor: label_t;
  root: slot_t;
  s: label_t;
  t: ticket_t;
begin
  ref_link := link;
  ref_stats := stats;
  ref_keep := keep;
  ref_ring := ring;
  ref_forced := forced;
  ref_union := unions;
  ref_pool_next := pool_next;
  undefine ref_label;
  expected_decisions := 0;
  decisions_seen := 0;
  votes_seen := 0;
  expected_codes := 0;
  codes_seen := 0;
  undefine expected_decision;
  undefine expected_code;

  -- forced decisions
  if line < LINES then
    s := next_forced();
    while s < SLOTS do
      ref_decide(s);
      s := next_forced();
    end;
  end;
  undefine ref_forced;
  ref_forced.used := 0;
  ref_forced.last := SLOTS;

  -- scan
  for c: run_t do
    if c < run_count(lower_mask) then
      survivor := SLOTS;
      for p: run_t do
        if p < run_count(upper_mask) then
          if touch(p, c) & upper_label[p] < SLOTS then
            root := ref_find(upper_label[p]);
            if ref_link[root].kind = LINK_OPEN then
              if survivor = SLOTS then
                survivor := root;
              elsif root != survivor then
                if ref_link[root].mark = mark_of(line) then
                  ref_swap(root, survivor);
                  survivor := root;
                else
                  ref_absorb(root, survivor);
                end;
              end;
            end;
          end;
        end;
      end;
      if survivor = SLOTS then
        ring_pop(ref_ring, s);
        if s < SLOTS then
          ref_link[s].kind := LINK_OPEN;
          ref_link[s].has_ticket := false;
          undefine ref_link[s].ticket;
          undefine ref_link[s].parent;
          ref_stats[s] := run_stats(c);
          survivor := s;
        end;
      else
        ref_stats[survivor] := merged(ref_stats[survivor], run_stats(c));
      end;
      if survivor < SLOTS then
        ref_link[survivor].xlast := run_end(lower_mask, c);
        ref_link[survivor].mark := mark_of(line);
        if ref_stats[survivor].top + HORIZON - 1 = line & ref_forced.last != survivor then
          ref_forced.entry[ref_forced.used] := survivor;
          ref_forced.used := ref_forced.used + 1;
          ref_forced.last := survivor;
        end;
      end;
      ref_label[c] := survivor;
    end;
  end;

  -- closes, in increasing xlast
  for p: run_t do
    if p < run_count(upper_mask) then
      if upper_label[p] < SLOTS then
        root := ref_find(upper_label[p]);
        if ref_link[root].kind = LINK_OPEN then
          if ref_link[root].mark = mark_of(line - 1) & ref_link[root].xlast = run_end(upper_mask, p) then
            ref_decide(root);
          end;
        end;
      end;
    end;
  end;

  relink(ref_link, ref_ring);

  -- write-out of the held line
  for p: run_t do
    if p < run_count(upper_mask) then
      if upper_label[p] = SLOTS then
        expected_code[p] := CODE_REJECT;
      else
        root := ref_find(upper_label[p]);
        if ref_link[root].kind = LINK_OPEN & !ref_link[root].has_ticket then
          if ref_pool_next < TICKETS then
            t := ref_pool_next;
            ref_pool_next := ref_pool_next + 1;
            ref_link[root].has_ticket := true;
            ref_link[root].ticket := t;
            ref_union[t].kind := UNION_ROOT;
            ref_union[t].decided := false;
            undefine ref_union[t].keep;
            undefine ref_union[t].parent;
          else
            ref_decide(root);
          end;
        end;
        if ref_link[root].kind = LINK_OPEN then
          expected_code[p] := CODE_TICKET + ref_link[root].ticket;
        elsif ref_keep[root] then
          expected_code[p] := CODE_KEEP;
        else
          expected_code[p] := CODE_REJECT;
        end;
      end;
      expected_codes := expected_codes + 1;
    end;
  end;
end;


-- Comparison at the end of a line

procedure compare_line();
begin
  assert decisions_seen = expected_decisions "a decision is missing";
  assert codes_seen = expected_codes "a code is missing";

  for s: slot_t do
    assert ring_state(ring, s) = ring_state(ref_ring, s) "free ring differs from the reference";
    if ring_state(ring, s) = 0 then
      assert link[s].kind = LINK_OPEN "slot in use by no open component";
    elsif ring_state(ring, s) > 1 then
      assert link[s].kind != LINK_OPEN "open component on a slot waiting to return";
    end;
    if ring_state(ring, s) != 1 then
      assert link[s].kind = ref_link[s].kind "link kind differs from the reference";
      switch link[s].kind
      case LINK_OPEN:
        assert link[s].has_ticket = ref_link[s].has_ticket "ticket differs from the reference";
        if link[s].has_ticket then
          assert link[s].ticket = ref_link[s].ticket "ticket differs from the reference";
        end;
        assert link[s].xlast = ref_link[s].xlast & link[s].mark = ref_link[s].mark
          "xlast or mark differs from the reference";
        assert stats[s] = ref_stats[s] "statistics differ from the reference";
      case LINK_ABSORBED:
        assert link[s].parent = ref_link[s].parent "merge went to another survivor";
      case LINK_DECIDED:
        assert keep[s] = ref_keep[s] "keep bit differs from the reference";
      end;
    end;
  end;

  assert forced.used = ref_forced.used "forced queue differs from the reference";
  for i: slot_t do
    if i < forced.used then
      assert forced.entry[i] = ref_forced.entry[i] "forced queue differs from the reference";
    end;
  end;

  for c: run_t do
    if c < run_count(lower_mask) then
      assert lower_label[c] = ref_label[c] "hold label differs from the reference";
    end;
  end;

  assert pool_next = ref_pool_next "ticket hand-out differs from the reference";
  for t: ticket_t do
    assert unions[t].kind = ref_union[t].kind "union table differs from the reference";
    switch unions[t].kind
    case UNION_ROOT:
      assert unions[t].decided = ref_union[t].decided "union table differs from the reference";
      if unions[t].decided then
        assert unions[t].keep = ref_union[t].keep "union table differs from the reference";
      end;
    case UNION_JOINED:
      assert unions[t].parent = ref_union[t].parent "union table differs from the reference";
    else
    end;
  end;
end;

procedure clear_reference();
begin
  undefine ref_link;
  undefine ref_stats;
  undefine ref_keep;
  undefine ref_ring;
  undefine ref_forced;
  undefine ref_label;
  undefine ref_union;
  undefine ref_pool_next;
  undefine expected_decision;
  undefine expected_decisions;
  undefine decisions_seen;
  undefine votes_seen;
  undefine expected_code;
  undefine expected_codes;
  undefine codes_seen;
end;


-- Operation generator

procedure next_scan_op(var op: op_t; var have: boolean);
var
  uppers: runs_t;
  lowers: runs_t;
  done: boolean;
begin
  uppers := run_count(upper_mask);
  lowers := run_count(lower_mask);
  have := false;
  done := false;
  undefine op;
  while !have & !done do
    if upper_run < uppers & lower_run < lowers & touch(upper_run, lower_run) then
      op.kind := OP_TOUCH;
      op.label := upper_label[upper_run];
      op.upper := upper_run;
      op.lower := lower_run;
      have := true;
      if run_end(upper_mask, upper_run) > run_end(lower_mask, lower_run) then
        op.last := true;
        lower_run := lower_run + 1;
        upper_touched := true;
        if !(lower_run < lowers & touch(upper_run, lower_run)) then
          upper_run := upper_run + 1;
          upper_touched := false;
        end;
      else
        -- The lower run advances too when this is its last touch, or it
        -- would get a RUN of its own. The engine document leaves this out.
        upper_run := upper_run + 1;
        upper_touched := false;
        if upper_run < uppers & touch(upper_run, lower_run) then
          op.last := false;
        else
          op.last := true;
          lower_run := lower_run + 1;
        end;
      end;
    elsif upper_run < uppers & (lower_run >= lowers | run_end(upper_mask, upper_run) + 1 < run_start(lower_mask, lower_run)) then
      if !upper_touched then
        op.kind := OP_PASS;
        op.label := upper_label[upper_run];
        op.upper := upper_run;
        op.last := false;
        have := true;
      end;
      upper_run := upper_run + 1;
      upper_touched := false;
    elsif lower_run < lowers then
      op.kind := OP_RUN;
      op.label := SLOTS;
      op.lower := lower_run;
      op.last := true;
      lower_run := lower_run + 1;
      have := true;
    else
      done := true;
    end;
  end;
  if !have & !flushed then
    op.kind := OP_FLUSH;
    op.label := SLOTS;
    op.last := false;
    flushed := true;
    have := true;
  end;
end;

procedure next_op(var op: op_t; var have: boolean);
begin
  have := false;
  undefine op;
  switch phase
  case PHASE_FORCED:
    if issue < forced.used then
      op.kind := OP_FORCE;
      op.label := forced.entry[issue];
      op.last := false;
      issue := issue + 1;
      have := true;
    end;
  case PHASE_SCAN:
    next_scan_op(op, have);
  case PHASE_WRITE:
    if issue < run_count(upper_mask) then
      op.kind := OP_WRITE;
      op.label := upper_label[issue];
      op.upper := issue;
      op.last := false;
      issue := issue + 1;
      have := true;
    end;
  else
  end;
end;


-- Pipeline helpers

function decisions_in_flight(): 0..VOTE_STAGES+1;
var
  count: 0..VOTE_STAGES+1;
begin
  count := 0;
  if stage3.valid then
    if stage3.use = USE_VOTE then count := count + 1; end;
  end;
  for i: 1..VOTE_STAGES do
    if vote[i].valid then count := count + 1; end;
  end;
  return count;
end;

function vote_pending(s: slot_t): boolean;
begin
  if stage3.valid then
    if stage3.use = USE_VOTE & stage3.read_slot = s then return true; end;
  end;
  for i: 1..VOTE_STAGES do
    if vote[i].valid then
      if vote[i].slot = s then return true; end;
    end;
  end;
  return false;
end;

function loop_idle(): boolean;
begin
  return !stage0.valid & !stage1.valid & !stage2.valid & !stage3.valid
       & decisions_in_flight() = 0 & union_used = 0;
end;

procedure push_union(t: ticket_t; entry: union_t);
begin
  assert union_used < UNION_DEPTH "union write queue overflow";
  union_queue[union_used].ticket := t;
  union_queue[union_used].entry := entry;
  union_used := union_used + 1;
end;

procedure note_decision(s: slot_t);
begin
  assert decisions_seen < expected_decisions "decision that the reference does not make";
  assert expected_decision[decisions_seen].slot = s "decision out of order";
  decisions_seen := decisions_seen + 1;
end;

procedure note_code(code: code_t);
begin
  assert codes_seen < expected_codes "code that the reference does not write";
  assert expected_code[codes_seen] = code "code differs from the reference";
  codes_seen := codes_seen + 1;
  assert codes_waiting < CODE_DEPTH "code FIFO overflow";
  codes_waiting := codes_waiting + 1;
end;


-- One core clock cycle

procedure cycle();
var
  next0: record valid: boolean; op: op_t; end;
  next1: stage1_t;
  next2: stage2_t;
  next3: stage3_t;
  link_write: boolean;
  link_write_slot: slot_t;
  link_write_entry: link_t;
  stats_write: boolean;
  stats_write_slot: slot_t;
  stats_write_data: stats_t;
  vote_in: vote_t;
  data: stats_t;
  entry: link_t;
  root: label_t;
  move2: boolean;
  move1: boolean;
  stall: boolean;
  hold: boolean;
  s: label_t;
  t: ticket_t;
  fresh: union_t;
  have: boolean;
  code: code_t;
  op: op_t;
begin
  link_write := false;
  stats_write := false;
  undefine link_write_slot;
  undefine link_write_entry;
  undefine stats_write_slot;
  undefine stats_write_data;
  undefine vote_in;
  vote_in.valid := false;
  undefine next0;
  next0.valid := false;
  undefine next1;
  next1.valid := false;
  undefine next2;
  next2.valid := false;
  undefine next3;
  next3.valid := false;

  -- S3, statistics
  if stage3.valid then
    if stage3.write_back then
      stats_write := true;
      stats_write_slot := stage3.write_slot;
      stats_write_data := accumulator;
    end;
    if stage3.read then
      data := stage3.read_data;
      if last_stats_valid & last_stats_slot = stage3.read_slot & FAULT != FAULT_NO_STATS_BYPASS then
        cover "statistics bypass" true;
        data := last_stats_data;
      end;
      switch stage3.use
      case USE_LOAD:
        accumulator := data;
      case USE_ADD:
        accumulator := merged(accumulator, data);
      case USE_VOTE:
        assert votes_seen < decisions_seen "vote without a decision";
        assert expected_decision[votes_seen].slot = stage3.read_slot "vote out of order";
        assert data = expected_decision[votes_seen].stats "decided statistics differ from the reference";
        votes_seen := votes_seen + 1;
        vote_in.valid := true;
        vote_in.slot := stage3.read_slot;
        vote_in.has_ticket := stage3.has_ticket;
        if stage3.has_ticket then vote_in.ticket := stage3.ticket; end;
        vote_in.keep := voted(data);
      else
      end;
    end;
    if stage3.run_end then
      if stage3.run_new then
        accumulator := run_stats(stage3.lower);
      elsif stage3.label < SLOTS then
        accumulator := merged(accumulator, run_stats(stage3.lower));
      end;
      lower_label[stage3.lower] := stage3.label;
      if stage3.label < SLOTS then
        if accumulator.top + HORIZON - 1 = line & forced.last != stage3.label then
          forced.entry[forced.used] := stage3.label;
          forced.used := forced.used + 1;
          forced.last := stage3.label;
        end;
      end;
    end;
  end;

  -- vote
  if vote[VOTE_STAGES].valid then
    alias v: vote[VOTE_STAGES] do
      keep[v.slot] := v.keep;
      if v.has_ticket then
        fresh.kind := UNION_ROOT;
        fresh.decided := true;
        fresh.keep := v.keep;
        undefine fresh.parent;
        push_union(v.ticket, fresh);
      end;
      if v.keep then
        assert records_waiting < DECISION_LIMIT "record limit passed";
        records_waiting := records_waiting + 1;
      end;
    end;
  end;
  for i := VOTE_STAGES to 2 by -1 do
    vote[i] := vote[i-1];
  end;
  vote[1] := vote_in;
  for i: 1..VOTE_STAGES do
    if !vote[i].valid then undefine vote[i]; vote[i].valid := false; end;
  end;

  -- S2, merge
  move2 := !stage2.valid;
  if stage2.valid then
    root := stage2.root;
    entry := stage2.entry;

    -- link bypass on entry, then the cached entry
    if root < SLOTS & last_link_valid & FAULT != FAULT_NO_ENTRY_BYPASS then
      if last_link_slot = root then
        cover "link bypass on entry to S2" true;
        entry := last_link_entry;
        if entry.kind = LINK_ABSORBED then
          cover "root absorbed by the previous operation" true;
          assert cached & entry.parent = cache_slot "absorbing write's parent is not the cached survivor";
          root := cache_slot;
        end;
      end;
    end;
    if root < SLOTS & cached then
      if root = cache_slot then entry := cache_entry; end;
    end;
    if root < SLOTS then
      assert entry.kind != LINK_ABSORBED "find ended on an absorbed slot";
    end;

    op := stage2.op;
    stall := false;
    hold := false;
    next3.valid := true;
    next3.write_back := false;
    next3.read := false;
    next3.use := USE_NONE;
    next3.run_end := false;
    next3.run_new := false;

    switch op.kind
    case OP_TOUCH, OP_RUN:
      if op.kind = OP_TOUCH & root < SLOTS then
        if entry.kind = LINK_OPEN then
          if !run_survivor then
            run_survivor := true;
            if !(cached & root = cache_slot) then
              if cached then
                cover "survivor changes within a scan" true;
                link_write := true;
                link_write_slot := cache_slot;
                link_write_entry := cache_entry;
                next3.write_back := true;
                next3.write_slot := cache_slot;
              end;
              next3.read := true;
              next3.read_slot := root;
              next3.read_data := stats[root];
              next3.use := USE_LOAD;
              cached := true;
              cache_slot := root;
              cache_entry := entry;
            end;
          elsif root != cache_slot then
            if entry.has_ticket & cache_entry.has_ticket & union_used = UNION_DEPTH then
              stall := true;
            elsif entry.mark = mark_of(line) & FAULT != FAULT_NO_SWAP then
              cover "survivor's slot moves to a root with a run on the line" true; -- swaps
              absorbed_line := true;
              link_write := true;
              link_write_slot := cache_slot;
              undefine link_write_entry;
              link_write_entry.kind := LINK_ABSORBED;
              link_write_entry.parent := root;
              ring_push(ring, cache_slot);
              next3.read := true;
              next3.read_slot := root;
              next3.read_data := stats[root];
              next3.use := USE_ADD;
              if entry.has_ticket then
                if cache_entry.has_ticket then
                  undefine fresh;
                  fresh.kind := UNION_JOINED;
                  fresh.parent := cache_entry.ticket;
                  push_union(entry.ticket, fresh);
                else
                  cache_entry.has_ticket := true;
                  cache_entry.ticket := entry.ticket;
                end;
              end;
              cache_slot := root;
            else
              cover "absorb" true;
              absorbed_line := true;
              link_write := true;
              link_write_slot := root;
              undefine link_write_entry;
              link_write_entry.kind := LINK_ABSORBED;
              link_write_entry.parent := cache_slot;
              ring_push(ring, root);
              next3.read := true;
              next3.read_slot := root;
              next3.read_data := stats[root];
              next3.use := USE_ADD;
              if entry.has_ticket then
                if cache_entry.has_ticket then
                  cover "tickets joined" true; -- merges
                  undefine fresh;
                  fresh.kind := UNION_JOINED;
                  fresh.parent := cache_entry.ticket;
                  push_union(entry.ticket, fresh);
                else
                  cache_entry.has_ticket := true;
                  cache_entry.ticket := entry.ticket;
                end;
              end;
            end;
          end;
        end;
      end;

      if op.last & !stall then
        next3.run_end := true;
        next3.lower := op.lower;
        if !run_survivor then
          ring_pop(ring, s);
          cover "run rejected for want of a slot" s = SLOTS;
          if s < SLOTS then
            if cached then
              link_write := true;
              link_write_slot := cache_slot;
              link_write_entry := cache_entry;
              next3.write_back := true;
              next3.write_slot := cache_slot;
            end;
            cached := true;
            cache_slot := s;
            undefine cache_entry;
            cache_entry.kind := LINK_OPEN;
            cache_entry.has_ticket := false;
            next3.run_new := true;
          end;
          next3.label := s;
        else
          next3.label := cache_slot;
        end;
        if next3.label < SLOTS then
          cache_entry.xlast := run_end(lower_mask, op.lower);
          cache_entry.mark := mark_of(line);
        end;
        run_survivor := false;
      end;

    case OP_PASS, OP_FORCE, OP_WRITE:
      if op.kind = OP_WRITE & codes_waiting = CODE_DEPTH then
        cover "S2 waits for the code FIFO" true; -- merges forced
        stall := true;
      elsif stage2.waiting then
        -- an early decision waits for its vote
        if !vote_pending(root) | FAULT = FAULT_EARLY_CODE then
          if keep[root] then code := CODE_KEEP; else code := CODE_REJECT; end;
          note_code(code);
        else
          cover "early decision waits for its vote" true;
          stall := true;
        end;
      elsif root = SLOTS then
        if op.kind = OP_WRITE then note_code(CODE_REJECT); end;
      elsif entry.kind = LINK_DECIDED then
        if op.kind = OP_WRITE then
          if keep[root] then code := CODE_KEEP; else code := CODE_REJECT; end;
          note_code(code);
        end;
      elsif op.kind = OP_WRITE & entry.has_ticket then
        note_code(CODE_TICKET + entry.ticket);
      elsif op.kind = OP_WRITE & pool_next < TICKETS then
        if union_used = UNION_DEPTH then
          stall := true;
        else
          t := pool_next;
          pool_next := pool_next + 1;
          entry.has_ticket := true;
          entry.ticket := t;
          link_write := true;
          link_write_slot := root;
          link_write_entry := entry;
          undefine fresh;
          fresh.kind := UNION_ROOT;
          fresh.decided := false;
          push_union(t, fresh);
          note_code(CODE_TICKET + t);
        end;
      elsif op.kind = OP_PASS & (cached & root = cache_slot
              | entry.mark != mark_of(line - 1) | entry.xlast != run_end(upper_mask, op.upper)) then
        -- not a close
      elsif decisions_in_flight() + records_waiting + 1 > DECISION_LIMIT then
        cover "S2 waits before a decision" true; -- merges forced
        stall := true;
      else
        -- decision: close, forced or early
        cover "close" op.kind = OP_PASS;
        cover "forced decision" op.kind = OP_FORCE; -- forced
        cover "early decision" op.kind = OP_WRITE;
        note_decision(root);
        link_write := true;
        link_write_slot := root;
        undefine link_write_entry;
        link_write_entry.kind := LINK_DECIDED;
        ring_push(ring, root);
        next3.read := true;
        next3.read_slot := root;
        next3.read_data := stats[root];
        next3.use := USE_VOTE;
        next3.has_ticket := entry.has_ticket;
        if entry.has_ticket then next3.ticket := entry.ticket; end;
        if op.kind = OP_WRITE then
          hold := true;
          stage2.waiting := true;
          stage2.root := root;
          stage2.entry := link_write_entry;
        end;
      end;

    case OP_FLUSH:
      if cached then
        link_write := true;
        link_write_slot := cache_slot;
        link_write_entry := cache_entry;
        next3.write_back := true;
        next3.write_slot := cache_slot;
        cached := false;
        undefine cache_slot;
        undefine cache_entry;
      end;
    end;

    -- A stalled operation does nothing this cycle. A held one has done its
    -- work and stays in S2.
    if stall | !(next3.write_back | next3.read | next3.run_end) then
      undefine next3;
      next3.valid := false;
    end;
    if !stall & !hold then
      move2 := true;
      stage2.valid := false;
    end;
  end;

  -- S1, find
  move1 := false;
  if stage1.valid then
    if stage1.phase = FIND_READ then
      next1 := stage1;
      next1.data := link[stage1.at];
      next1.phase := FIND_LOOK;
    elsif stage1.phase = FIND_LOOK then
      next1 := stage1;
      entry := stage1.data;
      if last_link_valid then
        if last_link_slot = stage1.at then
          cover "link bypass in S1" true;
          entry := last_link_entry;
        end;
      end;
      if cached & stage1.at = cache_slot then
        cover "find stops at the cached survivor" true;
        next1.phase := FIND_DONE;
        next1.root := stage1.at;
        undefine next1.entry;
        next1.entry.kind := LINK_OPEN;
      elsif entry.kind = LINK_ABSORBED then
        cover "find walks a hop" true;
        if stage1.op.kind = OP_WRITE | stage1.op.kind = OP_FORCE then
          assert stage1.hops < HOPS_AFTER_PASS "find walks more hops than its bound";
        else
          assert stage1.hops < HOPS_SCAN "find walks more hops than its bound";
        end;
        next1.hops := stage1.hops + 1;
        next1.at := entry.parent;
        next1.phase := FIND_READ;
      else
        next1.phase := FIND_DONE;
        next1.root := stage1.at;
        next1.entry := entry;
      end;
      undefine next1.data;
    else
      next1 := stage1;
    end;
    if next1.phase = FIND_DONE & move2 then
      next2.valid := true;
      next2.op := next1.op;
      next2.root := next1.root;
      next2.entry := next1.entry;
      next2.waiting := false;
      undefine next1;
      next1.valid := false;
      move1 := true;
    end;
  else
    move1 := true;
  end;

  -- S0, issue
  if stage0.valid & move1 then
    next1.valid := true;
    next1.op := stage0.op;
    if stage0.op.label < SLOTS & (stage0.op.kind = OP_TOUCH | stage0.op.kind = OP_PASS
                                  | stage0.op.kind = OP_FORCE | stage0.op.kind = OP_WRITE) then
      next1.at := stage0.op.label;
      next1.hops := 0;
      next1.data := link[stage0.op.label];
      next1.phase := FIND_LOOK;
    else
      next1.root := SLOTS;
      next1.phase := FIND_DONE;
    end;
    stage0.valid := false;
  end;

  -- generator
  if !stage0.valid then
    next_op(op, have);
    if have then
      next0.valid := true;
      next0.op := op;
    end;
  else
    next0 := stage0;
  end;

  -- registers
  if next0.valid then stage0 := next0; else undefine stage0; stage0.valid := false; end;
  stage1 := next1;
  if !stage2.valid then stage2 := next2; end;
  stage3 := next3;

  if link_write then
    link[link_write_slot] := link_write_entry;
    last_link_valid := true;
    last_link_slot := link_write_slot;
    last_link_entry := link_write_entry;
  end;
  if stats_write then
    stats[stats_write_slot] := stats_write_data;
    last_stats_valid := true;
    last_stats_slot := stats_write_slot;
    last_stats_data := stats_write_data;
  end;

  -- union table port A takes one write a cycle
  if union_used > 0 then
    unions[union_queue[0].ticket] := union_queue[0].entry;
    for i: 0..UNION_DEPTH-1 do
      if i + 1 < UNION_DEPTH then union_queue[i] := union_queue[i+1]; end;
    end;
    undefine union_queue[UNION_DEPTH-1];
    union_used := union_used - 1;
  end;
end;


-- Page and line control

procedure start_page();
begin
  phase := PHASE_START;
  line := 0;
  upper_mask := 0;
  undefine lower_mask;
  undefine issue;
  undefine upper_run;
  undefine lower_run;
  undefine upper_touched;
  undefine flushed;

  undefine link;
  undefine stats;
  undefine keep;
  undefine ring;
  for s: slot_t do
    ring.entry[s].slot := s;
  end;
  ring.used := SLOTS;
  ring.free := SLOTS;
  undefine forced;
  forced.used := 0;
  forced.last := SLOTS;
  undefine upper_label;
  undefine lower_label;
  for t: ticket_t do
    undefine unions[t];
    unions[t].kind := UNION_FREE;
  end;
  pool_next := 0;

  undefine stage0;
  stage0.valid := false;
  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;
  undefine stage3;
  stage3.valid := false;
  for i: 1..VOTE_STAGES do
    undefine vote[i];
    vote[i].valid := false;
  end;
  cached := false;
  undefine cache_slot;
  undefine cache_entry;
  undefine accumulator;
  run_survivor := false;
  last_link_valid := false;
  undefine last_link_slot;
  undefine last_link_entry;
  last_stats_valid := false;
  undefine last_stats_slot;
  undefine last_stats_data;
  absorbed_line := false;

  undefine union_queue;
  union_used := 0;
  codes_waiting := 0;
  records_waiting := 0;
  clear_reference();
end;

ruleset mask: mask_t do
  rule "line starts"
    phase = PHASE_START & (line < LINES | mask = 0)
  ==>
  begin
    lower_mask := mask;
    undefine lower_label;
    ring_return(ring);
    reference_line();
    issue := 0;
    upper_run := 0;
    lower_run := 0;
    upper_touched := false;
    flushed := false;
    if line < LINES then
      phase := PHASE_FORCED;
    else
      -- the page end scans an empty line without a forced step
      undefine forced;
      forced.used := 0;
      forced.last := SLOTS;
      phase := PHASE_SCAN;
    end;
  end;
end;

-- In the swaps set the band takes every code and record at once, which
-- keeps that set within its time. The other two sets stall the band freely.
rule "cycle"
  phase != PHASE_START & phase != PHASE_END
==>
begin
  if CONFIG = CONFIG_SWAPS then
    codes_waiting := 0;
    records_waiting := 0;
  end;
  cycle();
end;

rule "phase ends"
  (phase = PHASE_FORCED & issue = forced.used
   | phase = PHASE_SCAN & flushed
   | phase = PHASE_WRITE & issue = run_count(upper_mask))
  & loop_idle()
==>
begin
  switch phase
  case PHASE_FORCED:
    undefine forced;
    forced.used := 0;
    forced.last := SLOTS;
    phase := PHASE_SCAN;
  case PHASE_SCAN:
    -- The relink pass runs while the loop is empty, so it is one step here
    if absorbed_line & FAULT != FAULT_NO_RELINK then
      relink(link, ring);
    end;
    absorbed_line := false;
    issue := 0;
    phase := PHASE_WRITE;
  case PHASE_WRITE:
    phase := PHASE_END;
  end;
end;

rule "line ends"
  phase = PHASE_END
==>
begin
  compare_line();
  clear_reference();
  if line = LINES then
    start_page();
  else
    upper_mask := lower_mask;
    upper_label := lower_label;
    undefine lower_mask;
    undefine lower_label;
    undefine issue;
    undefine upper_run;
    undefine lower_run;
    undefine upper_touched;
    undefine flushed;
    line := line + 1;
    phase := PHASE_START;
  end;
end;

rule "band takes a code"
  codes_waiting > 0 & CONFIG != CONFIG_SWAPS
==>
begin
  codes_waiting := codes_waiting - 1;
end;

rule "band takes a record"
  records_waiting > 0 & CONFIG != CONFIG_SWAPS
==>
begin
  records_waiting := records_waiting - 1;
end;

startstate
begin
  start_page();
end;
