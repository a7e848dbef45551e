-- LEFT OUT
-- A key's first connection runs over PSNs 1 to PSNS and its second, when
-- REUSE is above 0, over the next REUSE PSNs. The first OPENS PSNs of a
-- connection carry the open flag and only its last the close flag, and the
-- mode is fixed by key (0 ordered, 1 unordered, 2 idempotent).
-- Send-side events are close requests, and only when SEND_EVENTS is 1.
-- Acknowledgments, close records, the coalescing count, the output stages
-- (edges 9 to 11), initialization and reset are not modeled. At most EVENTS
-- headers and events enter one run, with idle cycles unbounded. The
-- retention age is the slice's own count of ticks, and a tick may fall at
-- any edge, so the spacing of RETAIN_TIME is not modeled.

const
  KEYS : 3;
  CONTEXTS : 2;
  SETS : 2;                     -- per hash way
  STASH : 1;
  WINDOW : 2;                   -- BITMAP_WINDOW
  PSNS : 2;                     -- first connection of each key
  REUSE : 0;                    -- PSNs of a second connection on the same key, 0 none
  OPENS : 1;                    -- PSNs at the start of a connection with the open flag, 1 or 2
  EVENTS : 5;
  SEND_EVENTS : 0;
  RESERVE : 1;                  -- free indices below which the slice reclaims
  RETAIN : 1;                   -- 0 retention off, 1 ticks at any edge
  PROGRESS : 0;                 -- 1 proves the progress properties, at about five times the run time
  MUTANT : 0;                   -- 0 correct; 1 to 13 below

-- MUTANTS
--  1 no forwarding from D2
--  2 no pending compare against D1
--  3 lookup ignores pending reclaims
--  4 creation takes a forwarded row of its index
--  5 reopen without checking the close PSN
--  6 reopening leaves the context on the closed list
--  7 reclaim ignores the retention age
--  8 a lookup that finds a closed context leaves its age
--  9 reclaim recheck ignores the four lookups ahead of it
-- 10 slot refusal names its way-0 holder even when that one is open
-- 11 a reclaim is chosen while another is in flight
-- 12 no reserve refill
-- 13 a close request takes P = C even if C never moved

type
  key_t : 0..KEYS-1;
  index_t : 0..CONTEXTS-1;
  victim_t : 0..CONTEXTS;       -- CONTEXTS: none
  waiting_t : 0..KEYS;          -- KEYS: none
  set_t : 0..SETS-1;
  place_t : 0..2*SETS+STASH-1;  -- way 0 sets, way 1 sets, stash entries
  psn_t : 1..PSNS+REUSE;
  cumulative_t : 0..PSNS+REUSE;
  connection_t : 1..2;
  age_t : 0..2;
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
    advanced : boolean;         -- C moved since creation or reopening
    close_held : boolean;
    close_psn : cumulative_t;   -- 0 unless held
    bitmap : array [0..WINDOW-1] of boolean;
    connection : connection_t;  -- not in the RTL row, used by the checks only
  end;

  stage_t : record
    kind : kind_t;
    key : key_t;
    psn : psn_t;
    way0 : entry_t;             -- hash read data, H3 only
    way1 : entry_t;
    outcome : outcome_t;        -- a reclaim: HIT goes ahead, REFUSE is dropped
    decision : decision_t;
    index : index_t;
    place : place_t;
    slot_full : boolean;        -- L4 only
    holder0 : victim_t;
    holder1 : victim_t;
    row : row_t;                -- read data at S5 and R6, new row from U7
    retire : boolean;
    reopen : boolean;
    expect : decision_t;        -- reference, from L4 to U7
    expect_row : row_t;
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
    home : array [index_t] of place_t;
    age : array [index_t] of age_t;     -- 0 unless closed
  end;

  -- free list registers of the slice
  reclaim_t : record
    closed : array [index_t] of boolean;
    candidate : victim_t;       -- lowest reclaimable, a cycle old
    stash_candidate : victim_t; -- lowest reclaimable in the stash, a cycle old
    refusal : boolean;
    holder0 : victim_t;
    holder1 : victim_t;
    request : boolean;
    flight : boolean;
    settle : boolean;
    target : index_t;
    from_refusal : boolean;
  end;

var
  pipe : pipe_t;
  slice : tables_t;
  free_list : reclaim_t;
  reference : tables_t;
  delivered : array [key_t] of array [psn_t] of boolean;   -- since the key's last reclaim
  waiting : waiting_t;          -- refused key owed a context, progress runs only
  waiting_psn : psn_t;
  budget : 0..EVENTS;

-- KEYS TO SLOTS
-- Every key shares its way-0 slot; keys 1 and up also share their way-1
-- slot, so a third live key goes to the stash.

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

-- CONNECTIONS

function connection_of(p : psn_t) : connection_t;
begin
  return (p <= PSNS ? 1 : 2);
end;

function start_of(p : psn_t) : psn_t;
begin
  return (p <= PSNS ? 1 : PSNS + 1);
end;

function is_open(p : psn_t) : boolean;
begin
  return p - start_of(p) < OPENS;
end;

function is_close(p : psn_t) : boolean;
begin
  return p = PSNS | p = PSNS + REUSE;
end;

-- PROCESSING OF ONE HEADER ON ONE ROW
-- Shared by the update stage and the reference, so the check is on the
-- pipeline's plumbing and not on this rule.

function fresh_row(p : psn_t) : row_t;
var row : row_t;
begin
  row.valid := true;
  row.closed := false;
  row.cumulative := start_of(p) - 1;
  row.advanced := false;
  row.close_held := false;
  row.close_psn := 0;
  for s : 0..WINDOW-1 do
    row.bitmap[s] := false;
  end;
  row.connection := connection_of(p);
  return row;
end;

function closed_row(old : row_t) : row_t;
var row : row_t;
begin
  row := old;
  row.closed := true;
  for s : 0..WINDOW-1 do
    row.bitmap[s] := false;
  end;
  return row;
end;

-- Without a close PSN the close PSN is C, or C + 1 while C has not moved.
function reopens(row : row_t; p : psn_t) : boolean;
var close : 0..PSNS+REUSE+1;
begin
  if !row.closed | !is_open(p) then
    return false;
  end;
  if row.close_held then
    close := row.close_psn;
  elsif row.advanced | MUTANT = 13 then
    close := row.cumulative;
  else
    close := row.cumulative + 1;
  end;
  return MUTANT = 5 | start_of(p) > close;
end;

function base_of(row : row_t; p : psn_t) : row_t;
begin
  if reopens(row, p) then
    return fresh_row(p);
  end;
  return row;
end;

function process_decision(old : row_t; mode : mode_t; p : psn_t) : decision_t;
var d : -(PSNS+REUSE)..PSNS+REUSE;
var row : row_t;
begin
  row := base_of(old, p);
  if row.closed then
    return DROP_DUP;
  end;
  d := p - row.cumulative - 1;
  if d < 0 then
    return (mode = IDEMPOTENT ? DELIVER_DUP : DROP_DUP);
  end;
  if d < WINDOW then
    if row.bitmap[p % WINDOW] then
      return (mode = IDEMPOTENT ? DELIVER_DUP : DROP_DUP);
    end;
  end;
  if mode = ORDERED then
    return (d = 0 ? DELIVER : DROP_ORDER);
  end;
  return (d < WINDOW ? DELIVER : DROP_WINDOW);
end;

function process_row(old : row_t; mode : mode_t; p : psn_t) : row_t;
var row : row_t;
begin
  row := base_of(old, p);
  if process_decision(old, mode, p) != DELIVER then
    return row;
  end;
  row.bitmap[p % WINDOW] := true;
  while row.cumulative < PSNS + REUSE & row.bitmap[(row.cumulative + 1) % WINDOW] do
    row.bitmap[(row.cumulative + 1) % WINDOW] := false;
    row.cumulative := row.cumulative + 1;
    row.advanced := true;
  end;
  if is_close(p) then
    row.close_held := true;
    row.close_psn := p;
  end;
  if row.close_held & row.cumulative >= row.close_psn then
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

function free_count(t : tables_t) : 0..CONTEXTS;
var n : 0..CONTEXTS;
begin
  n := 0;
  for x : index_t do
    if t.free[x] then
      n := n + 1;
    end;
  end;
  return n;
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
-- Each event is processed alone and at once when it enters L4, the stage
-- that decides a reclaim. The reference takes the slice's choice of reclaim
-- and checks that the rules allow it.

function ref_closed(x : index_t) : boolean;
begin
  return reference.rows[x].valid & reference.rows[x].closed;
end;

function slot_candidate(k : key_t) : boolean;
begin
  for p : place_t do
    if p = slot_place(k, 0) | p = slot_place(k, 1) | is_stash(p) then
      if reference.slots[p].valid then
        if ref_closed(reference.slots[p].index) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure reference_event(var s : stage_t);
var found : boolean;
var x : victim_t;
var place : place_t;
var have_place : boolean;
var row : row_t;
var mode : mode_t;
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

  -- progress bookkeeping: any event but a retry of the waiting key ends the wait
  if PROGRESS = 1 & waiting < KEYS then
    if s.kind != HEADER | s.key != waiting | s.psn != waiting_psn then
      waiting := KEYS;
      undefine waiting_psn;
    elsif found then
      waiting := KEYS;
      undefine waiting_psn;
    end;
  end;

  if s.kind = CLOSE_REQUEST then
    if !found then
      s.expect := NO_CONTEXT;
      return;
    end;
    reference.age[x] := 0;
    row := reference.rows[x];
    s.expect := DROP_DUP;       -- no decision leaves; used as a label only
    if !row.closed then
      reference.rows[x] := closed_row(row);
    end;
    s.expect_row := reference.rows[x];
    return;
  end;

  if !found then
    if !is_open(s.psn) then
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
    if x = CONTEXTS | !have_place then
      s.expect := TABLE_FULL;
      if PROGRESS = 1 then
        if (x = CONTEXTS & have_place & exists y : index_t do ref_closed(y) end)
           | (x != CONTEXTS & slot_candidate(s.key)) then
          waiting := s.key;
          waiting_psn := s.psn;
        else
          waiting := KEYS;
          undefine waiting_psn;
        end;
      end;
      return;
    end;
    reference.free[x] := false;
    reference.slots[place].valid := true;
    reference.slots[place].key := s.key;
    reference.slots[place].index := x;
    reference.home[x] := place;
    reference.rows[x] := fresh_row(s.psn);
    if PROGRESS = 1 & waiting = s.key then
      waiting := KEYS;
      undefine waiting_psn;
    end;
  else
    reference.age[x] := 0;
  end;

  mode := mode_of(s.key);
  row := reference.rows[x];
  if reopens(row, s.psn) then
    assert connection_of(s.psn) > row.connection "context reopened by a packet of its own connection";
  end;
  s.expect := process_decision(row, mode, s.psn);
  reference.rows[x] := process_row(row, mode, s.psn);
  if s.expect = DELIVER & reference.rows[x].connection = connection_of(s.psn) then
    assert !delivered[s.key][s.psn] "packet of a retained connection delivered again";
    delivered[s.key][s.psn] := true;
  end;
  if reference.rows[x].closed then
    reference.age[x] := 0;
  end;
  s.expect_row := reference.rows[x];
end;

procedure reference_reclaim(s : stage_t);
var x : index_t;
var k : key_t;
begin
  if s.outcome != HIT then
    return;
  end;
  x := s.index;
  assert ref_closed(x) "reclaim of an open context";
  assert RETAIN = 0 | reference.age[x] = 2 "reclaim of a retained context";
  assert reference.home[x] = s.place "reclaim of another place";
  k := reference.slots[s.place].key;
  for p : psn_t do
    delivered[k][p] := false;
  end;
  clear_slot(reference, s.place);
  clear_row(reference, x);
  reference.free[x] := true;
  undefine reference.home[x];
  reference.age[x] := 0;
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

function touched(p : place_t) : boolean;
var op : stage_t;
begin
  for n : 0..4 do
    op := pending(n);
    if !(n = 0 & MUTANT = 2) & op.kind != EMPTY then
      if (op.outcome = CREATE | (op.kind = RECLAIM & op.outcome = HIT)) & op.place = p then
        return true;
      end;
    end;
  end;
  return false;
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

-- Holder of a slot as read from the macro; a slot with an operation in
-- flight holds a new context or none.
function holder(s : stage_t; way : 0..1) : victim_t;
var e : entry_t;
begin
  e := (way = 0 ? s.way0 : s.way1);
  if !e.valid | touched(slot_place(s.key, way)) then
    return CONTEXTS;
  end;
  return e.index;
end;

function reclaimable(x : index_t) : boolean;
begin
  return free_list.closed[x] & (RETAIN = 0 | slice.age[x] = 2 | MUTANT = 7);
end;

-- An event ahead of the reclaim that found its context in one of the last
-- four lookups may still reopen it.
function found_ahead(x : index_t) : boolean;
var op : stage_t;
begin
  if MUTANT = 9 then
    return false;
  end;
  for n : 1..4 do
    op := pending(n);
    if (op.kind = HEADER | op.kind = CLOSE_REQUEST) & op.outcome = HIT then
      if op.index = x then
        return true;
      end;
    end;
  end;
  return false;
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
  r.slot_full := false;

  if s.kind = RECLAIM then
    if reclaimable(free_list.target) & !found_ahead(free_list.target) then
      r.outcome := HIT;
    else
      r.outcome := REFUSE;
    end;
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

  r.outcome := REFUSE;
  r.decision := NO_CONTEXT;
  if s.kind = CLOSE_REQUEST then
    return r;
  elsif !is_open(s.psn) then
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
    r.decision := TABLE_FULL;
    if x != CONTEXTS then
      r.slot_full := true;
      r.holder0 := holder(s, 0);
      r.holder1 := holder(s, 1);
    end;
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
var opened : row_t;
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
    base := fresh_row(s.psn);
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
    r.reopen := false;
    r.row := (base.closed ? base : closed_row(base));
  else
    r.reopen := reopens(base, s.psn);
    r.decision := process_decision(base, mode_of(s.key), s.psn);
    r.row := process_row(base, mode_of(s.key), s.psn);
    if mode_of(s.key) = ORDERED & r.decision = DELIVER then
      opened := base_of(base, s.psn);
      assert s.psn = opened.cumulative + 1 "ordered delivery out of order";
    end;
  end;
  r.retire := (!base.closed | r.reopen) & r.row.closed;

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
-- The free list follows its registers: a reclaim is chosen while none is in
-- flight, requested, launched into I2 in a cycle without an event, judged
-- again in the lookup stage, and followed by one settling cycle. Retirement
-- and reopening reach the closed bits from U7, a lookup that finds a context
-- clears its age from L4, and a tick ages every context by one up to 2.

procedure clock(kind : kind_t; k : key_t; psn : psn_t; tick : boolean; counted : boolean);
var incoming : stage_t;
var next_h3 : stage_t;
var next_l4 : stage_t;
var next_s5 : stage_t;
var next_u7 : stage_t;
var launch : boolean;
var done : boolean;
var idle : boolean;
var judged : boolean;
var capture : boolean;
var refusal_found : boolean;
var refusal_target : victim_t;
var start_refusal : boolean;
var start_reserve : boolean;
var candidate_now : victim_t;
var stash_now : victim_t;
var retire_at : victim_t;
var reopen_at : victim_t;
var found_at : victim_t;
var returned : victim_t;
begin
  -- input register
  launch := kind = EMPTY & free_list.request;
  incoming := empty_stage();
  if kind != EMPTY then
    incoming.kind := kind;
    incoming.key := k;
    if kind = HEADER then
      incoming.psn := psn;
    end;
    if counted then
      budget := budget - 1;
    end;
  elsif launch then
    incoming.kind := RECLAIM;
    incoming.index := free_list.target;
    incoming.place := slice.home[free_list.target];
  end;

  -- hash read at edge 3
  next_h3 := pipe.i2;
  if next_h3.kind = HEADER | next_h3.kind = CLOSE_REQUEST then
    next_h3.way0 := slice.slots[slot_place(next_h3.key, 0)];
    next_h3.way1 := slice.slots[slot_place(next_h3.key, 1)];
  end;

  -- lookup at edge 4, and the reference at the same point
  done := pipe.h3.kind = RECLAIM;
  next_l4 := pipe.h3;
  if next_l4.kind != EMPTY then
    next_l4 := lookup(pipe.h3);
  end;
  if tick then
    for x : index_t do
      if ref_closed(x) & reference.age[x] < 2 then
        reference.age[x] := reference.age[x] + 1;
      end;
    end;
  end;
  if next_l4.kind = HEADER | next_l4.kind = CLOSE_REQUEST then
    reference_event(next_l4);
  elsif next_l4.kind = RECLAIM then
    reference_reclaim(next_l4);
  end;

  -- state read at edge 5
  next_s5 := pipe.l4;
  if next_s5.kind = HEADER | next_s5.kind = CLOSE_REQUEST then
    if next_s5.outcome = HIT then
      next_s5.row := slice.rows[next_s5.index];
    end;
  end;

  -- update at edge 7
  next_u7 := update(pipe.r6);

  -- free list inputs from L4 and U7
  found_at := CONTEXTS;
  if (pipe.l4.kind = HEADER | pipe.l4.kind = CLOSE_REQUEST) & pipe.l4.outcome = HIT then
    found_at := pipe.l4.index;
  end;
  retire_at := CONTEXTS;
  reopen_at := CONTEXTS;
  if (pipe.u7.kind = HEADER | pipe.u7.kind = CLOSE_REQUEST) & pipe.u7.outcome != REFUSE then
    if pipe.u7.retire then
      retire_at := pipe.u7.index;
    end;
    if pipe.u7.reopen & MUTANT != 6 then
      reopen_at := pipe.u7.index;
    end;
  end;
  returned := CONTEXTS;
  if next_l4.kind = RECLAIM & next_l4.outcome = HIT then
    returned := next_l4.index;
  end;

  -- reclaim choice, from the registers before this edge
  idle := !(free_list.request | free_list.flight | free_list.settle);
  judged := free_list.refusal
            & (idle | (free_list.request & !free_list.from_refusal & !launch));
  capture := pipe.l4.kind = HEADER & pipe.l4.outcome = REFUSE & pipe.l4.slot_full
             & (!free_list.refusal | judged);
  refusal_target := CONTEXTS;
  if free_list.refusal then
    if free_list.holder0 != CONTEXTS & ((MUTANT = 10 & !slice.free[free_list.holder0]) | reclaimable(free_list.holder0)) then
      refusal_target := free_list.holder0;
    elsif free_list.holder1 != CONTEXTS & reclaimable(free_list.holder1) then
      refusal_target := free_list.holder1;
    else
      refusal_target := free_list.stash_candidate;
    end;
  end;
  refusal_found := refusal_target != CONTEXTS;
  start_refusal := judged & refusal_found;
  start_reserve := (idle | (MUTANT = 11 & !free_list.request)) & !start_refusal
                   & free_count(slice) < RESERVE & free_list.candidate != CONTEXTS & MUTANT != 12;

  candidate_now := CONTEXTS;
  stash_now := CONTEXTS;
  for x : index_t do
    if reclaimable(x) then
      if candidate_now = CONTEXTS then
        candidate_now := x;
      end;
      if stash_now = CONTEXTS & is_stash(slice.home[x]) then
        stash_now := x;
      end;
    end;
  end;

  -- lookup side effects at edge 4
  if returned != CONTEXTS then
    slice.free[returned] := true;
    undefine slice.home[returned];
  elsif next_l4.kind != EMPTY & next_l4.outcome = CREATE then
    slice.free[next_l4.index] := false;
    slice.home[next_l4.index] := next_l4.place;
  end;

  -- closed bits and ages
  for x : index_t do
    if x = retire_at then
      free_list.closed[x] := true;
    elsif x = reopen_at | x = returned then
      free_list.closed[x] := false;
    end;
    if x = retire_at | (x = found_at & MUTANT != 8) then
      slice.age[x] := 0;
    elsif tick & slice.age[x] < 2 then
      slice.age[x] := slice.age[x] + 1;
    end;
    if !free_list.closed[x] | RETAIN = 0 then
      slice.age[x] := 0;
    end;
  end;
  for x : index_t do
    if !ref_closed(x) | RETAIN = 0 then
      reference.age[x] := 0;
    end;
  end;

  -- reclaim registers
  if capture then
    free_list.refusal := true;
    free_list.holder0 := pipe.l4.holder0;
    free_list.holder1 := pipe.l4.holder1;
  elsif judged then
    free_list.refusal := false;
    free_list.holder0 := CONTEXTS;
    free_list.holder1 := CONTEXTS;
  end;
  free_list.settle := free_list.flight & done;
  free_list.flight := (free_list.flight & !done) | (free_list.request & launch);
  free_list.request := (free_list.request & !launch) | start_refusal | start_reserve;
  if start_refusal then
    free_list.target := refusal_target;
    free_list.from_refusal := true;
  elsif start_reserve then
    free_list.target := free_list.candidate;
    free_list.from_refusal := false;
  end;
  if !free_list.request & !free_list.flight then
    undefine free_list.target;
    undefine free_list.from_refusal;
  end;
  free_list.candidate := candidate_now;
  free_list.stash_candidate := stash_now;

  -- writes at edge 8
  alias w : pipe.u7 do
    if w.kind = RECLAIM & w.outcome = HIT then
      clear_slot(slice, w.place);
      clear_row(slice, w.index);
    elsif (w.kind = HEADER | w.kind = CLOSE_REQUEST) & w.outcome != REFUSE then
      slice.rows[w.index] := w.row;
      if w.outcome = CREATE then
        slice.slots[w.place].valid := true;
        slice.slots[w.place].key := w.key;
        slice.slots[w.place].index := w.index;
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

  -- each stage keeps only what later stages, forwarding and the compares use
  if pipe.s5.kind != EMPTY then
    undefine pipe.s5.slot_full;
    undefine pipe.s5.holder0;
    undefine pipe.s5.holder1;
  end;
  if pipe.d2.kind = RECLAIM | pipe.d2.kind = EMPTY | pipe.d2.outcome = REFUSE then
    pipe.d2 := empty_stage();
  else
    undefine pipe.d2.place;
    undefine pipe.d2.key;
    undefine pipe.d2.decision;
    undefine pipe.d2.retire;
    undefine pipe.d2.reopen;
  end;
  if pipe.d1.kind = EMPTY | pipe.d1.outcome = REFUSE then
    pipe.d1 := empty_stage();
  else
    undefine pipe.d1.decision;
    undefine pipe.d1.retire;
    undefine pipe.d1.reopen;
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
    slice.age[x] := 0;
  end;
  reference := slice;

  undefine free_list;
  for x : index_t do
    free_list.closed[x] := false;
  end;
  free_list.candidate := CONTEXTS;
  free_list.stash_candidate := CONTEXTS;
  free_list.refusal := false;
  free_list.holder0 := CONTEXTS;
  free_list.holder1 := CONTEXTS;
  free_list.request := false;
  free_list.flight := false;
  free_list.settle := false;

  for k : key_t do
    for p : psn_t do
      delivered[k][p] := false;
    end;
  end;
  waiting := KEYS;
  undefine waiting_psn;
  budget := EVENTS;
end;

-- CLOCK RULES
-- A tick may come with any edge while retention is on.

ruleset k : key_t; p : psn_t; tick : boolean do
  rule "header"
    budget > 0 & (RETAIN = 1 | !tick)
  ==>
  begin
    clock(HEADER, k, p, tick, true);
  end;
end;

ruleset k : key_t; tick : boolean do
  rule "close request"
    budget > 0 & SEND_EVENTS = 1 & (RETAIN = 1 | !tick)
  ==>
  begin
    clock(CLOSE_REQUEST, k, 1, tick, true);
  end;
end;

ruleset tick : boolean do
  rule "idle cycle"
    RETAIN = 1 | !tick
  ==>
  begin
    clock(EMPTY, 0, 1, tick, false);
  end;

  -- outside the budget, so that a refused key can always try again
  rule "retry"
    PROGRESS = 1 & waiting < KEYS & (RETAIN = 1 | !tick)
  ==>
  begin
    clock(HEADER, waiting, waiting_psn, tick, false);
  end;
end;

-- OWNERSHIP

invariant "one context per key"
  forall p : place_t do
    forall q : place_t do
      (slice.slots[p].valid & slice.slots[q].valid & p != q) ->
        (slice.slots[p].key != slice.slots[q].key & slice.slots[p].index != slice.slots[q].index)
    end
  end;

invariant "one reclaim in flight"
  (pipe.i2.kind = RECLAIM ? 1 : 0) + (pipe.h3.kind = RECLAIM ? 1 : 0) + (free_list.request ? 1 : 0) <= 1;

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
      if slice.rows[x] != reference.rows[x] | slice.home[x] != reference.home[x] then
        return false;
      end;
      if free_list.closed[x] != reference.rows[x].closed then
        return false;
      end;
    elsif free_list.closed[x] then
      return false;
    end;
  end;
  return true;
end;

invariant "tables equal the reference when the pipeline is empty"
  pipe_empty() -> same_tables();

-- PROGRESS

function reclaim_owed() : boolean;
begin
  if free_list.request | free_list.flight | free_list.settle | free_list.refusal then
    return true;
  end;
  return free_count(slice) < RESERVE & exists x : index_t do free_list.closed[x] end;
end;

liveness "pipeline drains and owed reclaims are served"
  PROGRESS = 0 | (pipe_empty() & !reclaim_owed());

liveness "a refused key with a closed candidate gets a context"
  PROGRESS = 0 | waiting = KEYS;
