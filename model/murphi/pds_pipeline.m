-- LEFT OUT
-- Each key's connection starts at PSN 1, PSN 1 alone carries the open flag and
-- PSN PSNS the close flag, and the mode is fixed by key (0 ordered, 1
-- unordered, 2 idempotent). Send-side events are close requests, and only when
-- SEND_EVENTS is 1. Acknowledgments, close records, the coalescing count, the
-- output stages (edges 9 to 11), initialization and reset are not modeled. At
-- most EVENTS headers and events enter one run, with idle cycles unbounded.

const
  KEYS : 3;
  CONTEXTS : 2;
  SETS : 2;                     -- per hash way
  STASH : 1;
  WINDOW : 2;                   -- BITMAP_WINDOW
  PSNS : 2;
  EVENTS : 5;
  SEND_EVENTS : 0;
  REQUESTS : EVENTS;            -- reclaim requests held, never saturates
  PROGRESS : 0;                 -- 1 proves the progress property, at about five times the run time
  VISIBLE_AGE : 5;              -- cycles from a retiring event's I2 to its closed-list entry being seen at L4
  MUTANT : 0;                   -- 0 correct; 1 no forwarding from D2; 2 no pending compare against D1; 3 lookup ignores pending reclaims; 4 creation takes a forwarded row of its index

type
  key_t : 0..KEYS-1;
  index_t : 0..CONTEXTS-1;
  victim_t : 0..CONTEXTS;       -- CONTEXTS: none
  set_t : 0..SETS-1;
  place_t : 0..2*SETS+STASH-1;  -- way 0 sets, way 1 sets, stash entries
  psn_t : 1..PSNS;
  cumulative_t : 0..PSNS;
  slot_t : 0..WINDOW-1;
  age_t : 0..VISIBLE_AGE;
  mode_t : enum { ORDERED, UNORDERED, IDEMPOTENT };
  decision_t : enum { DELIVER, DELIVER_DUP, DROP_DUP, DROP_ORDER, DROP_WINDOW, NO_CONTEXT, TABLE_FULL };
  kind_t : enum { EMPTY, HEADER, CLOSE_REQUEST, RECLAIM };
  outcome_t : enum { HIT, CREATE, REFUSE };

  entry_t : record
    valid : boolean;
    key : key_t;
    index : index_t;
  end;

  row_t : record
    valid : boolean;
    closed : boolean;
    cumulative : cumulative_t;  -- C, every PSN up to it received
    close_held : boolean;       -- close PSN is PSNS
    bitmap : array [slot_t] of boolean;
  end;

  home_t : record
    place : place_t;
    key : key_t;
  end;

  stage_t : record
    kind : kind_t;
    key : key_t;
    psn : psn_t;
    way0 : entry_t;             -- hash read data, H3 only
    way1 : entry_t;
    outcome : outcome_t;
    decision : decision_t;
    index : index_t;
    place : place_t;
    row : row_t;                -- read data at S5 and R6, new row from U7
    retire : boolean;
    expect : decision_t;        -- reference, until U7
    expect_row : row_t;
    expect_victim : victim_t;
  end;

  pipe_t : record
    i2 : stage_t;
    h3 : stage_t;
    l4 : stage_t;
    s5 : stage_t;
    r6 : stage_t;
    u7 : stage_t;
    d1 : stage_t;
    d2 : stage_t;
  end;

  tables_t : record
    slots : array [place_t] of entry_t;
    rows : array [index_t] of row_t;
    free : array [index_t] of boolean;
    home : array [index_t] of home_t;
    closed_count : 0..CONTEXTS;
    closed : array [index_t] of index_t;      -- oldest first
    closed_age : array [index_t] of age_t;    -- reference only
    requests : 0..REQUESTS;
  end;

var
  pipe : pipe_t;
  slice : tables_t;
  reference : tables_t;
  budget : 0..EVENTS;

-- KEYS TO SLOTS
-- Every key shares its way-0 slot; keys 1 and 2 also share their way-1 slot,
-- so a third live key goes to the stash.

function set_of(k : key_t; way : 0..1) : set_t;
begin
  if way = 0 | k = 0 then
    return 0;
  end;
  return 1 % SETS;
end;

function slot_place(k : key_t; way : 0..1) : place_t;
begin
  return way * SETS + set_of(k, way);
end;

function is_stash(p : place_t) : boolean;
begin
  return p >= 2 * SETS;
end;

function mode_of(k : key_t) : mode_t;
begin
  if k = 0 then
    return ORDERED;
  elsif k = 1 then
    return UNORDERED;
  end;
  return IDEMPOTENT;
end;

-- PROCESSING OF ONE HEADER ON ONE ROW
-- Shared by the update stage and the reference, so the check is on the
-- pipeline's plumbing and not on this rule.

function fresh_row() : row_t;
var row : row_t;
begin
  row.valid := true;
  row.closed := false;
  row.cumulative := 0;
  row.close_held := false;
  for s : slot_t do
    row.bitmap[s] := false;
  end;
  return row;
end;

function closed_row(old : row_t) : row_t;
var row : row_t;
begin
  row := old;
  row.closed := true;
  for s : slot_t do
    row.bitmap[s] := false;
  end;
  return row;
end;

function process_decision(row : row_t; mode : mode_t; psn : psn_t) : decision_t;
var d : -PSNS..PSNS;
begin
  if row.closed then
    return DROP_DUP;
  end;
  d := psn - row.cumulative - 1;
  if d < 0 then
    return (mode = IDEMPOTENT ? DELIVER_DUP : DROP_DUP);
  end;
  if d < WINDOW then
    if row.bitmap[psn % WINDOW] then
      return (mode = IDEMPOTENT ? DELIVER_DUP : DROP_DUP);
    end;
  end;
  if mode = ORDERED then
    return (d = 0 ? DELIVER : DROP_ORDER);
  end;
  return (d < WINDOW ? DELIVER : DROP_WINDOW);
end;

function process_row(old : row_t; mode : mode_t; psn : psn_t) : row_t;
var row : row_t;
begin
  row := old;
  if process_decision(old, mode, psn) != DELIVER then
    return row;
  end;
  row.bitmap[psn % WINDOW] := true;
  while row.cumulative < PSNS & row.bitmap[(row.cumulative + 1) % WINDOW] do
    row.bitmap[(row.cumulative + 1) % WINDOW] := false;
    row.cumulative := row.cumulative + 1;
  end;
  if psn = PSNS then
    row.close_held := true;
  end;
  if row.close_held & row.cumulative = PSNS then
    row := closed_row(row);
  end;
  return row;
end;

function empty_stage() : stage_t;
var s : stage_t;
begin
  undefine s;
  s.kind := EMPTY;
  return s;
end;

-- TABLE HELPERS

function lowest_free(t : tables_t) : victim_t;
begin
  for x : index_t do
    if t.free[x] then
      return x;
    end;
  end;
  return CONTEXTS;
end;

procedure push_closed(var t : tables_t; x : index_t);
begin
  t.closed[t.closed_count] := x;
  t.closed_age[t.closed_count] := 0;
  t.closed_count := t.closed_count + 1;
end;

procedure pop_closed(var t : tables_t);
begin
  for i : index_t do
    if i + 1 < t.closed_count then
      t.closed[i] := t.closed[i + 1];
      t.closed_age[i] := t.closed_age[i + 1];
    end;
  end;
  t.closed_count := t.closed_count - 1;
  undefine t.closed[t.closed_count];
  undefine t.closed_age[t.closed_count];
end;

procedure clear_row(var t : tables_t; x : index_t);
begin
  undefine t.rows[x];
  t.rows[x].valid := false;
end;

procedure clear_slot(var t : tables_t; p : place_t);
begin
  undefine t.slots[p];
  t.slots[p].valid := false;
end;

-- REFERENCE
-- The closed list ages by one per cycle; an entry counts for a reclaim or a
-- reclaim request once VISIBLE_AGE cycles have passed since its retiring
-- event entered, which is when the slice's L4 first sees it.

procedure reference_header(var s : stage_t);
var found : boolean;
var x : victim_t;
var place : place_t;
var have_place : boolean;
var row : row_t;
begin
  found := false;
  for p : place_t do
    if reference.slots[p].valid & reference.slots[p].key = s.key then
      if p = slot_place(s.key, 0) | p = slot_place(s.key, 1) | is_stash(p) then
        assert !found "reference holds a key twice";
        found := true;
        x := reference.slots[p].index;
      end;
    end;
  end;

  if s.kind = CLOSE_REQUEST then
    if !found then
      s.expect := NO_CONTEXT;
      return;
    end;
    row := reference.rows[x];
    s.expect := DROP_DUP;       -- no decision leaves; used as a label only
    if !row.closed then
      reference.rows[x] := closed_row(row);
      push_closed(reference, x);
    end;
    s.expect_row := reference.rows[x];
    return;
  end;

  if !found then
    if s.psn != 1 then
      s.expect := NO_CONTEXT;
      return;
    end;
    x := lowest_free(reference);
    have_place := true;
    if !reference.slots[slot_place(s.key, 0)].valid then
      place := slot_place(s.key, 0);
    elsif !reference.slots[slot_place(s.key, 1)].valid then
      place := slot_place(s.key, 1);
    else
      have_place := false;
      for p : place_t do
        if is_stash(p) & !have_place & !reference.slots[p].valid then
          place := p;
          have_place := true;
        end;
      end;
    end;
    if x = CONTEXTS then
      if reference.closed_count > 0 then
        if reference.closed_age[0] >= VISIBLE_AGE & reference.requests < REQUESTS then
          reference.requests := reference.requests + 1;
        end;
      end;
      s.expect := TABLE_FULL;
      return;
    end;
    if !have_place then
      s.expect := TABLE_FULL;
      return;
    end;
    reference.free[x] := false;
    reference.slots[place].valid := true;
    reference.slots[place].key := s.key;
    reference.slots[place].index := x;
    reference.home[x].place := place;
    reference.home[x].key := s.key;
    reference.rows[x] := fresh_row();
  end;

  row := reference.rows[x];
  s.expect := process_decision(row, mode_of(s.key), s.psn);
  reference.rows[x] := process_row(row, mode_of(s.key), s.psn);
  if !row.closed & reference.rows[x].closed then
    push_closed(reference, x);
  end;
  s.expect_row := reference.rows[x];
end;

procedure reference_reclaim(var s : stage_t);
var x : index_t;
begin
  assert reference.requests > 0 "reclaim without a request";
  reference.requests := reference.requests - 1;
  s.expect_victim := CONTEXTS;
  if reference.closed_count = 0 then
    return;
  end;
  if reference.closed_age[0] < VISIBLE_AGE then
    return;
  end;
  x := reference.closed[0];
  pop_closed(reference);
  clear_slot(reference, reference.home[x].place);
  clear_row(reference, x);
  reference.free[x] := true;
  undefine reference.home[x];
  s.expect_victim := x;
end;

-- LOOKUP STAGE
-- The hash ways were read at edge 3 and miss every write from edge 3 on, so
-- the five older operations in L4, S5, R6, U7 and D1 are applied over the read
-- data, oldest first. The stash is read now, so D1 is already in it.

function pending(n : 0..4) : stage_t;
begin
  switch n
    case 0: return pipe.d1;
    case 1: return pipe.u7;
    case 2: return pipe.r6;
    case 3: return pipe.s5;
  end;
  return pipe.l4;
end;

function pending_entry(base : entry_t; p : place_t) : entry_t;
var e : entry_t;
var op : stage_t;
begin
  e := base;
  for n : 0..4 do
    op := pending(n);
    if !(n = 0 & MUTANT = 2) & op.kind != EMPTY then
      if op.kind = RECLAIM then
        if op.outcome = HIT & op.place = p & MUTANT != 3 then
          undefine e;
          e.valid := false;
        end;
      elsif op.outcome = CREATE then
        if op.place = p then
          e.valid := true;
          e.key := op.key;
          e.index := op.index;
        end;
      end;
    end;
  end;
  return e;
end;

function seen_entry(s : stage_t; p : place_t) : entry_t;
begin
  if is_stash(p) then
    return pending_entry(slice.slots[p], p);
  elsif p = slot_place(s.key, 0) then
    return pending_entry(s.way0, p);
  end;
  return pending_entry(s.way1, p);
end;

function lookup(s : stage_t) : stage_t;
var r : stage_t;
var e : entry_t;
var found : boolean;
var x : victim_t;
var have_place : boolean;
var place : place_t;
begin
  r := s;
  undefine r.way0;
  undefine r.way1;

  if s.kind = RECLAIM then
    if slice.closed_count = 0 then
      r.outcome := REFUSE;
      assert s.expect_victim = CONTEXTS "reclaim victim differs from the reference";
      undefine r.expect_victim;
      return r;
    end;
    x := slice.closed[0];
    assert s.expect_victim = x "reclaim victim differs from the reference";
    r.outcome := HIT;
    r.index := x;
    r.place := slice.home[x].place;
    r.key := slice.home[x].key;
    undefine r.expect_victim;
    return r;
  end;

  found := false;
  for p : place_t do
    if p = slot_place(s.key, 0) | p = slot_place(s.key, 1) | is_stash(p) then
      e := seen_entry(s, p);
      if e.valid then
        if e.key = s.key then
          assert !found "key seen in two places";
          found := true;
          r.index := e.index;
          r.place := p;
        end;
      end;
    end;
  end;
  if found then
    r.outcome := HIT;
    return r;
  end;

  if s.kind = CLOSE_REQUEST then
    r.outcome := REFUSE;
    r.decision := NO_CONTEXT;
    return r;
  elsif s.psn != 1 then
    r.outcome := REFUSE;
    r.decision := NO_CONTEXT;
    return r;
  end;

  x := lowest_free(slice);
  have_place := false;
  for way : 0..1 do
    e := seen_entry(s, slot_place(s.key, way));
    if !have_place & !e.valid then
      place := slot_place(s.key, way);
      have_place := true;
    end;
  end;
  for p : place_t do
    if is_stash(p) & !have_place then
      e := seen_entry(s, p);
      if !e.valid then
        place := p;
        have_place := true;
      end;
    end;
  end;
  if x = CONTEXTS | !have_place then
    r.outcome := REFUSE;
    r.decision := TABLE_FULL;
    return r;
  end;
  r.outcome := CREATE;
  r.index := x;
  r.place := place;
  return r;
end;

-- UPDATE STAGE
-- Newest first: the update register (k+1), then its two delayed copies (k+2,
-- k+3), by context index, else the row read at edge 5.

function candidate(n : 0..2) : stage_t;
begin
  switch n
    case 0: return pipe.u7;
    case 1: return pipe.d1;
  end;
  return pipe.d2;
end;

function forwarded(s : stage_t) : row_t;
var op : stage_t;
begin
  for n : 0..2 do
    op := candidate(n);
    if !(n = 2 & MUTANT = 1) & op.kind != EMPTY then
      if op.outcome != REFUSE then
        if op.index = s.index then
          return op.row;
        end;
      end;
    end;
  end;
  return s.row;
end;

function update(s : stage_t) : stage_t;
var r : stage_t;
var base : row_t;
begin
  r := s;
  if s.kind = RECLAIM then
    if s.outcome = HIT then
      undefine r.row;
      r.row.valid := false;
    end;
    return r;
  end;
  if s.kind = EMPTY then
    return r;
  end;

  if s.outcome = REFUSE then
    assert s.decision = s.expect "decision differs from the reference";
    undefine r.expect;
    undefine r.expect_row;
    undefine r.psn;
    return r;
  end;

  if s.outcome = CREATE then
    base := fresh_row();
    if MUTANT = 4 then
      r.row := base;
      base := forwarded(r);
    end;
  else
    base := forwarded(s);
  end;
  assert base.valid "hit on an invalid row";

  if s.kind = CLOSE_REQUEST then
    r.decision := DROP_DUP;
    r.row := (base.closed ? base : closed_row(base));
  else
    r.decision := process_decision(base, mode_of(s.key), s.psn);
    r.row := process_row(base, mode_of(s.key), s.psn);
    if mode_of(s.key) = ORDERED & r.decision = DELIVER then
      assert s.psn = base.cumulative + 1 "ordered delivery out of order";
    end;
  end;
  r.retire := !base.closed & r.row.closed;

  assert r.decision = s.expect "decision differs from the reference";
  assert r.row = s.expect_row "state row differs from the reference";
  undefine r.expect;
  undefine r.expect_row;
  undefine r.psn;
  return r;
end;

-- ONE CLOCK EDGE
-- A stage is named by the edge that loads it, counted from header acceptance:
-- I2 input, H3 hash read address, L4 lookup, S5 state read address, R6 read,
-- U7 update, D1 and D2 the delayed copies of U7. State, hash and stash are
-- written from U7 at the edge that loads D1 (edge 8). A macro read and a write
-- of one address at one edge return the old data.
--
-- Each event is also handed at I2 to a reference that processes it alone and
-- at once, with tables of its own. Decision and new row must equal the
-- reference's at U7, and all tables must be equal whenever the pipeline is
-- empty.

procedure clock(kind : kind_t; k : key_t; psn : psn_t);
var incoming : stage_t;
var next_h3 : stage_t;
var next_l4 : stage_t;
var next_s5 : stage_t;
var next_u7 : stage_t;
begin
  for i : index_t do
    if i < reference.closed_count then
      if reference.closed_age[i] < VISIBLE_AGE then
        reference.closed_age[i] := reference.closed_age[i] + 1;
      end;
    end;
  end;

  -- input register, reference processing
  incoming := empty_stage();
  if kind != EMPTY then
    incoming.kind := kind;
    incoming.key := k;
    if kind = HEADER then
      incoming.psn := psn;
    end;
    reference_header(incoming);
    budget := budget - 1;
  elsif slice.requests > 0 then
    incoming.kind := RECLAIM;
    slice.requests := slice.requests - 1;
    reference_reclaim(incoming);
  end;

  -- hash read at edge 3
  next_h3 := pipe.i2;
  if next_h3.kind = HEADER | next_h3.kind = CLOSE_REQUEST then
    next_h3.way0 := slice.slots[slot_place(next_h3.key, 0)];
    next_h3.way1 := slice.slots[slot_place(next_h3.key, 1)];
  end;

  -- lookup at edge 4
  next_l4 := pipe.h3;
  if next_l4.kind != EMPTY then
    next_l4 := lookup(pipe.h3);
  end;

  -- state read at edge 5
  next_s5 := pipe.l4;
  if next_s5.kind != EMPTY & next_s5.kind != RECLAIM then
    if next_s5.outcome = HIT then
      next_s5.row := slice.rows[next_s5.index];
    end;
  end;

  -- update at edge 7
  next_u7 := update(pipe.r6);

  -- lookup side effects at edge 4
  if next_l4.kind = RECLAIM & next_l4.outcome = HIT then
    pop_closed(slice);
    slice.free[next_l4.index] := true;
  elsif next_l4.kind != EMPTY & next_l4.outcome = CREATE then
    slice.free[next_l4.index] := false;
    slice.home[next_l4.index].place := next_l4.place;
    slice.home[next_l4.index].key := next_l4.key;
  elsif next_l4.kind = HEADER & next_l4.outcome = REFUSE & next_l4.decision = TABLE_FULL then
    if lowest_free(slice) = CONTEXTS & slice.closed_count > 0 & slice.requests < REQUESTS then
      slice.requests := slice.requests + 1;
    end;
  end;

  -- writes at edge 8
  alias w : pipe.u7 do
    if w.kind = RECLAIM & w.outcome = HIT then
      clear_slot(slice, w.place);
      clear_row(slice, w.index);
      undefine slice.home[w.index];
    elsif (w.kind = HEADER | w.kind = CLOSE_REQUEST) & w.outcome != REFUSE then
      slice.rows[w.index] := w.row;
      if w.outcome = CREATE then
        slice.slots[w.place].valid := true;
        slice.slots[w.place].key := w.key;
        slice.slots[w.place].index := w.index;
      end;
      if w.retire then
        push_closed(slice, w.index);
      end;
    end;
  end;

  -- shift
  pipe.d2 := pipe.d1;
  pipe.d1 := pipe.u7;
  pipe.u7 := next_u7;
  pipe.r6 := pipe.s5;
  pipe.s5 := next_s5;
  pipe.l4 := next_l4;
  pipe.h3 := next_h3;
  pipe.i2 := incoming;

  -- the delayed copies keep only what forwarding and the pending compare use
  if pipe.d2.kind = RECLAIM | pipe.d2.kind = EMPTY | pipe.d2.outcome = REFUSE then
    pipe.d2 := empty_stage();
  else
    undefine pipe.d2.place;
    undefine pipe.d2.key;
    undefine pipe.d2.decision;
    undefine pipe.d2.retire;
  end;
  if pipe.d1.kind = EMPTY | pipe.d1.outcome = REFUSE then
    pipe.d1 := empty_stage();
  else
    undefine pipe.d1.decision;
    undefine pipe.d1.retire;
  end;
end;

-- START

startstate "reset"
begin
  undefine pipe;
  pipe.i2 := empty_stage();
  pipe.h3 := empty_stage();
  pipe.l4 := empty_stage();
  pipe.s5 := empty_stage();
  pipe.r6 := empty_stage();
  pipe.u7 := empty_stage();
  pipe.d1 := empty_stage();
  pipe.d2 := empty_stage();

  undefine slice;
  for p : place_t do
    clear_slot(slice, p);
  end;
  for x : index_t do
    clear_row(slice, x);
    slice.free[x] := true;
  end;
  slice.closed_count := 0;
  slice.requests := 0;
  reference := slice;
  budget := EVENTS;
end;

-- CLOCK RULES

ruleset k : key_t; p : psn_t do
  rule "header"
    budget > 0
  ==>
  begin
    clock(HEADER, k, p);
  end;
end;

ruleset k : key_t do
  rule "close request"
    budget > 0 & SEND_EVENTS = 1
  ==>
  begin
    clock(CLOSE_REQUEST, k, 1);
  end;
end;

rule "idle cycle"
  true
==>
begin
  clock(EMPTY, 0, 1);
end;

-- OWNERSHIP

invariant "one context per key"
  forall k : key_t do
    forall p : place_t do
      forall q : place_t do
        (slice.slots[p].valid & slice.slots[q].valid & p != q) ->
          (slice.slots[p].key != slice.slots[q].key & slice.slots[p].index != slice.slots[q].index)
      end
    end
  end;

-- DATA

function pipe_empty() : boolean;
begin
  return pipe.i2.kind = EMPTY & pipe.h3.kind = EMPTY & pipe.l4.kind = EMPTY & pipe.s5.kind = EMPTY
       & pipe.r6.kind = EMPTY & pipe.u7.kind = EMPTY & pipe.d1.kind = EMPTY & pipe.d2.kind = EMPTY;
end;

function same_tables() : boolean;
begin
  for p : place_t do
    if slice.slots[p].valid != reference.slots[p].valid then
      return false;
    end;
    if slice.slots[p].valid then
      if slice.slots[p].key != reference.slots[p].key | slice.slots[p].index != reference.slots[p].index then
        return false;
      end;
    end;
  end;
  for x : index_t do
    if slice.free[x] != reference.free[x] | slice.rows[x].valid != reference.rows[x].valid then
      return false;
    end;
    if slice.rows[x].valid then
      if slice.rows[x] != reference.rows[x] then
        return false;
      end;
    end;
  end;
  if slice.closed_count != reference.closed_count | slice.requests != reference.requests then
    return false;
  end;
  for i : index_t do
    if i < slice.closed_count then
      if slice.closed[i] != reference.closed[i] then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "tables equal the reference when the pipeline is empty"
  pipe_empty() -> same_tables();

-- PROGRESS

liveness "pipeline drains and reclaim requests are served"
  PROGRESS = 0 | (pipe_empty() & slice.requests = 0);
