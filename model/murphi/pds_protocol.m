-- LEFT OUT
-- One key only, with at most two connections on it, no PSN wrap, no 32-bit
-- limit on the selective field, and no back-pressure inside the block, which
-- drops no acknowledgment, so only the fabric loses them. Retention is a flag:
-- it expires only once the source has finished the closed connection and no
-- packet of it or of an earlier connection is left in the fabric, which
-- stands for a retention time longer than the packet lifetime.

const
  WINDOW : 3;                   -- BITMAP_WINDOW, 2 to 4
  PACKETS : 4;                  -- first connection, PSNs 1 to PACKETS
  NEXT : 1;                     -- second connection on the same key, PSNs after PACKETS + SKIP; 0 none
  SKIP : 0;                     -- PSNs left unused between the two connections
  ACK_COALESCE : 2;
  IN_FLIGHT : 3;
  ACKS_IN_FLIGHT : 2;
  SELECTIVE_CODES : 4;          -- 2 ** (WINDOW - 1), at least 2
  CLOSE_REQUESTS : 1;           -- 0 none; 1 at any time; 2 once the cumulative PSN has passed the start PSN
  MUTANT : 0;                   -- 0 correct; 1 retire deletes the hash entry; 2 reclaim ignores retention; 3 sender window above the bitmap window; 4 reopen without checking the close PSN; 5 close request takes P = C even if C never moved

type
  psn_t : 1..PACKETS+SKIP+NEXT;
  count_t : 0..PACKETS+SKIP+NEXT; -- C, the last PSN up to which all are received
  connection_t : 1..2;
  slot_t : 0..WINDOW-1;
  depth_t : 0..IN_FLIGHT;
  ack_depth_t : 0..ACKS_IN_FLIGHT;
  mode_t : enum { ORDERED, UNORDERED, IDEMPOTENT };
  decision_t : enum { NONE, DELIVER, DELIVER_DUP, DROP_DUP, DROP_ORDER, DROP_WINDOW, NO_CONTEXT };
  reason_t : enum { COALESCE, GAP, DUPLICATE, FINAL, REQUEST };

  -- fabric contents are counts per kind, so reordering needs no permutation
  packet_wire_t : array [psn_t] of array [boolean] of depth_t;   -- [psn][open]
  bitmap_t : array [slot_t] of boolean;
  selective_t : 0..SELECTIVE_CODES-1;   -- bit i-1 set: PSN C + 1 + i received
  ack_wire_t : array [count_t] of array [selective_t] of array [boolean] of ack_depth_t;   -- [cumulative][selective][final]

  context_t : record
    valid : boolean;
    closed : boolean;
    cumulative : count_t;
    advanced : boolean;         -- C moved since creation or reopening
    close_held : boolean;
    close_psn : count_t;        -- P, 0 while open without a close PSN
    bitmap : bitmap_t;          -- ring, indexed by PSN modulo WINDOW
    coalesce : 0..ACK_COALESCE;
    retained : boolean;         -- closed, and retention not yet expired
    connection : connection_t;  -- not in the block, used by the checks only
  end;

var
  mode : mode_t;

  -- source
  connection : connection_t;
  sent : 1..PACKETS+SKIP+NEXT+1; -- next PSN to send for the first time
  acked : array [psn_t] of boolean;
  heard : boolean;              -- an acknowledgment has arrived, so open flags stop
  finished : boolean;
  aborted : boolean;            -- a send-side close request retired the context

  -- fabric
  wire : packet_wire_t;
  back : ack_wire_t;

  -- receiver
  context : context_t;
  hashed : boolean;
  last_decision : decision_t;
  last_reason : reason_t;

  -- sequential reference
  accepted : array [psn_t] of boolean;
  delivered : array [psn_t] of 0..2;
  contexts_made : array [connection_t] of 0..2;   -- creations and reopenings
  next_in_order : 1..PACKETS+SKIP+NEXT+1;

-- CONNECTIONS

function first_psn(c : connection_t) : psn_t;
begin
  return (c = 1 ? 1 : PACKETS + SKIP + 1);
end;

function last_psn(c : connection_t) : psn_t;
begin
  return (c = 1 ? PACKETS : PACKETS + SKIP + NEXT);
end;

function connection_of(p : psn_t) : connection_t;
begin
  return (p <= PACKETS ? 1 : 2);
end;

function belongs(p : psn_t; c : connection_t) : boolean;
begin
  return p >= first_psn(c) & p <= last_psn(c);
end;

-- HELPERS

function wire_count() : 0..(PACKETS+SKIP+NEXT)*2*IN_FLIGHT;
var total : 0..(PACKETS+SKIP+NEXT)*2*IN_FLIGHT;
begin
  total := 0;
  for p : psn_t do
    for o : boolean do
      total := total + wire[p][o];
    end;
  end;
  return total;
end;

-- packets of connection c or an earlier one
function wire_count_upto(c : connection_t) : 0..(PACKETS+SKIP+NEXT)*2*IN_FLIGHT;
var total : 0..(PACKETS+SKIP+NEXT)*2*IN_FLIGHT;
begin
  total := 0;
  for p : psn_t do
    if connection_of(p) <= c then
      for o : boolean do
        total := total + wire[p][o];
      end;
    end;
  end;
  return total;
end;

function back_count() : 0..ACKS_IN_FLIGHT*(PACKETS+SKIP+NEXT+1)*SELECTIVE_CODES*2;
var total : 0..ACKS_IN_FLIGHT*(PACKETS+SKIP+NEXT+1)*SELECTIVE_CODES*2;
begin
  total := 0;
  for c : count_t do
    for s : selective_t do
      for f : boolean do
        total := total + back[c][s][f];
      end;
    end;
  end;
  return total;
end;

-- last PSN of the current connection up to which every PSN is acknowledged
-- at the source
function source_base() : count_t;
var base : count_t;
begin
  base := last_psn(connection);
  for p : psn_t do
    if belongs(p, connection) & !acked[p] & base = last_psn(connection) then
      base := p - 1;
    end;
  end;
  return base;
end;

function reference_cumulative(c : connection_t) : count_t;
var cumulative : count_t;
begin
  cumulative := last_psn(c);
  for p : psn_t do
    if belongs(p, c) & !accepted[p] & cumulative = last_psn(c) then
      cumulative := p - 1;
    end;
  end;
  return cumulative;
end;

-- ACKNOWLEDGMENT
-- One record at most per event, FINAL before REQUEST, DUPLICATE, GAP and
-- COALESCE. A full fabric drops it, as a lossy link would.

procedure post_ack(reason : reason_t);
var code : 0..SELECTIVE_CODES;
var weight : 1..SELECTIVE_CODES;
var c : count_t;
begin
  last_reason := reason;
  c := context.cumulative;
  code := 0;
  if !context.closed then
    weight := 1;
    for i : 1..WINDOW-1 do
      if c + 1 + i <= PACKETS + SKIP + NEXT then
        if context.bitmap[(c + 1 + i) % WINDOW] then
          code := code + weight;
        end;
      end;
      weight := weight * 2;
    end;
    context.coalesce := 0;
  end;
  if back_count() < ACKS_IN_FLIGHT then
    back[c][code][reason = FINAL] := back[c][code][reason = FINAL] + 1;
  end;
end;

-- Without a close PSN the close PSN is C, or C + 1 while C has not moved, so
-- that the closed connection's own start PSN does not reopen the context.
procedure retire();
begin
  context.closed := true;
  context.retained := true;
  if !context.close_held then
    if context.advanced | MUTANT = 5 then
      context.close_psn := context.cumulative;
    else
      context.close_psn := context.cumulative + 1;
    end;
  end;
  undefine context.advanced;
  undefine context.bitmap;
  undefine context.coalesce;
  if MUTANT = 1 then
    hashed := false;
  end;
end;

procedure open_context(c : connection_t);
begin
  context.valid := true;
  context.closed := false;
  context.cumulative := first_psn(c) - 1;
  context.advanced := false;
  context.close_held := false;
  context.close_psn := 0;
  for s : slot_t do
    context.bitmap[s] := false;
  end;
  context.coalesce := 0;
  context.retained := false;
  context.connection := c;
  contexts_made[c] := contexts_made[c] + 1;
end;

-- RECEIVER
-- A packet that the receiving state does not expect stops the check.

procedure receive(psn : psn_t; open : boolean);
var slot : slot_t;
var d : -(PACKETS+SKIP+NEXT)..PACKETS+SKIP+NEXT;
var c : connection_t;
begin
  last_decision := NONE;
  undefine last_reason;
  c := connection_of(psn);

  -- lookup and creation
  if !hashed then
    assert open "packet without open flag finds no context";
    open_context(c);
    hashed := true;
  elsif context.closed then
    context.retained := true;
    if open & (MUTANT = 4 | first_psn(c) > context.close_psn) then
      open_context(c);
    end;
  end;

  -- late packet on a closed context
  if context.closed then
    last_decision := DROP_DUP;
    post_ack(FINAL);
    return;
  end;

  d := psn - context.cumulative - 1;
  slot := psn % WINDOW;
  if d < 0 | (d < WINDOW & context.bitmap[slot]) then
    last_decision := (mode = IDEMPOTENT ? DELIVER_DUP : DROP_DUP);
    post_ack(DUPLICATE);
    return;
  end;

  if mode = ORDERED & d > 0 then
    last_decision := DROP_ORDER;
    post_ack(GAP);
    return;
  end;

  -- the source never sends beyond its window, which is the bitmap window
  assert d < WINDOW "PSN beyond the receive window";

  -- deliver
  last_decision := DELIVER;
  assert c = context.connection "packet delivered into another connection's context";
  assert !accepted[psn] "accepted twice";
  accepted[psn] := true;
  assert delivered[psn] = 0 "delivered twice";
  delivered[psn] := 1;
  if mode = ORDERED then
    assert psn = next_in_order "ordered delivery out of order";
    next_in_order := next_in_order + 1;
  end;

  context.bitmap[slot] := true;
  while context.cumulative < PACKETS + SKIP + NEXT & context.bitmap[(context.cumulative + 1) % WINDOW] do
    context.bitmap[(context.cumulative + 1) % WINDOW] := false;
    context.cumulative := context.cumulative + 1;
    context.advanced := true;
  end;
  context.coalesce := context.coalesce + 1;
  if psn = last_psn(c) then
    context.close_held := true;
    context.close_psn := psn;
  end;

  if context.close_held & context.cumulative >= context.close_psn then
    retire();
    post_ack(FINAL);
  elsif d > 0 then
    post_ack(GAP);
  elsif context.coalesce = ACK_COALESCE then
    post_ack(COALESCE);
  end;
end;

-- SOURCE
-- The first connection sends PSNs 1 to PACKETS with start PSN 1, so C starts
-- at 0 and an open packet's offset is its PSN less 1; the second starts at
-- PACKETS + SKIP + 1. Every packet sent before the first acknowledgment of its
-- connection arrives carries the open flag, and the last PSN of a connection
-- carries the close flag.

-- An acknowledgment below the start PSN less 1, or a FINAL one up to the last
-- PSN of the first connection, may belong to that connection and is ignored
-- by the second.
procedure take_ack(cumulative : count_t; code : selective_t; final : boolean);
var rest : selective_t;
begin
  if cumulative + 1 < first_psn(connection) | (final & connection = 2 & cumulative <= last_psn(1)) then
    return;
  end;
  assert cumulative < sent | cumulative = first_psn(connection) - 1 "acknowledgment beyond the last PSN sent";
  for p : psn_t do
    if p <= cumulative & belongs(p, connection) then
      acked[p] := true;
    end;
  end;
  rest := code;
  for i : 1..WINDOW-1 do
    if rest % 2 = 1 then
      assert cumulative + 1 + i < sent "selective bit for a PSN never sent";
      acked[cumulative + 1 + i] := true;
    end;
    rest := rest / 2;
  end;
  heard := true;
  if final & cumulative < last_psn(connection) then
    assert aborted "final acknowledgment before the close PSN";
    finished := true;
  end;
  if source_base() = last_psn(connection) then
    finished := true;
  end;
end;

procedure send(psn : psn_t);
begin
  wire[psn][!heard] := wire[psn][!heard] + 1;
end;

-- START

ruleset m : mode_t do
  startstate "connection"
  begin
    mode := m;
    connection := 1;
    sent := 1;
    for p : psn_t do
      acked[p] := false;
      accepted[p] := false;
      delivered[p] := 0;
      for o : boolean do
        wire[p][o] := 0;
      end;
    end;
    for c : count_t do
      for s : selective_t do
        for f : boolean do
          back[c][s][f] := 0;
        end;
      end;
    end;
    heard := false;
    finished := false;
    aborted := false;
    undefine context;
    context.valid := false;
    hashed := false;
    last_decision := NONE;
    undefine last_reason;
    for c : connection_t do
      contexts_made[c] := 0;
    end;
    next_in_order := 1;
  end;
end;

-- SOURCE RULES

rule "send next PSN"
  !finished & sent <= last_psn(connection) & wire_count() < IN_FLIGHT
  & sent <= source_base() + WINDOW + (MUTANT = 3 ? 1 : 0)
==>
begin
  send(sent);
  sent := sent + 1;
end;

ruleset p : psn_t do
  rule "retransmit"
    !finished & belongs(p, connection) & p < sent & !acked[p] & wire_count() < IN_FLIGHT
  ==>
  begin
    send(p);
  end;
end;

rule "next connection"
  NEXT > 0 & connection = 1 & finished
==>
begin
  connection := 2;
  sent := first_psn(2);
  heard := false;
  finished := false;
  aborted := false;
  next_in_order := first_psn(2);
end;

-- FABRIC RULES
-- Loss, duplication and reordering without bound on delay, within IN_FLIGHT
-- packets and ACKS_IN_FLIGHT acknowledgments.

ruleset p : psn_t; o : boolean do
  rule "packet lost"
    wire[p][o] > 0
  ==>
  begin
    wire[p][o] := wire[p][o] - 1;
  end;

  rule "packet duplicated"
    wire[p][o] > 0 & wire_count() < IN_FLIGHT
  ==>
  begin
    wire[p][o] := wire[p][o] + 1;
  end;

  rule "packet arrives"
    wire[p][o] > 0
  ==>
  begin
    wire[p][o] := wire[p][o] - 1;
    receive(p, o);
  end;
end;

ruleset c : count_t; s : selective_t; f : boolean do
  rule "acknowledgment lost"
    back[c][s][f] > 0
  ==>
  begin
    back[c][s][f] := back[c][s][f] - 1;
  end;

  rule "acknowledgment duplicated"
    back[c][s][f] > 0 & back_count() < ACKS_IN_FLIGHT
  ==>
  begin
    back[c][s][f] := back[c][s][f] + 1;
  end;

  rule "acknowledgment arrives"
    back[c][s][f] > 0
  ==>
  begin
    back[c][s][f] := back[c][s][f] - 1;
    take_ack(c, s, f);
  end;
end;

-- SEND-SIDE EVENTS

rule "acknowledgment request"
  hashed & context.valid
==>
begin
  last_decision := NONE;
  if context.closed then
    context.retained := true;
  end;
  post_ack(context.closed ? FINAL : REQUEST);
end;

rule "close request"
  hashed & context.valid & !context.closed
  & (CLOSE_REQUESTS = 1 | (CLOSE_REQUESTS = 2 & context.cumulative >= first_psn(context.connection)))
==>
begin
  last_decision := NONE;
  aborted := true;
  retire();
  post_ack(FINAL);
end;

-- RETENTION AND RECLAIM
-- Retention expires only after the source has finished the closed connection
-- and the fabric holds no packet of it or of an earlier one.

rule "retention expires"
  context.valid & context.closed & context.retained
  & (connection > context.connection | finished) & wire_count_upto(context.connection) = 0
==>
begin
  context.retained := false;
end;

rule "reclaim closed context"
  context.valid & context.closed & hashed & (MUTANT = 2 | !context.retained)
==>
begin
  hashed := false;
  undefine context;
  context.valid := false;
end;

-- OWNERSHIP

invariant "one context per connection"
  forall c : connection_t do contexts_made[c] <= 1 end;

-- DATA
-- A reopened context starts at the new start PSN, so these hold for it too.

invariant "cumulative PSN equals the reference"
  (context.valid & !context.closed) -> context.cumulative = reference_cumulative(context.connection);

invariant "bitmap equals the reference"
  (context.valid & !context.closed) ->
    forall s : slot_t do
      context.bitmap[s] =
        (exists p : psn_t do
           p > context.cumulative & p <= context.cumulative + WINDOW & p % WINDOW = s & accepted[p]
         end)
    end;

-- ORDER

invariant "complete connection delivered exactly once"
  (finished & !aborted) ->
    forall p : psn_t do belongs(p, connection) -> delivered[p] = 1 end;

invariant "no acknowledgment for an unaccepted PSN"
  forall p : psn_t do acked[p] -> accepted[p] end;

-- PROGRESS

liveness "last connection can finish"
  finished & (NEXT = 0 | connection = 2);
