-- LEFT OUT
-- One key only, no PSN wrap, no 32-bit limit on the selective field, and no
-- back-pressure inside the block, which drops no acknowledgment, so only the
-- fabric loses them.

const
  WINDOW : 3;                   -- BITMAP_WINDOW, 2 to 4
  PACKETS : 4;
  ACK_COALESCE : 2;
  IN_FLIGHT : 3;
  ACKS_IN_FLIGHT : 2;
  SELECTIVE_CODES : 4;          -- 2 ** (WINDOW - 1), at least 2
  MUTANT : 0;                   -- 0 correct; 1 retire deletes the hash entry; 2 reclaim ignores packet lifetime; 3 sender window above the bitmap window

type
  psn_t : 1..PACKETS;
  count_t : 0..PACKETS;         -- C, the last PSN up to which all are received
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
    close_held : boolean;
    bitmap : bitmap_t;          -- ring, indexed by PSN modulo WINDOW
    coalesce : 0..ACK_COALESCE;
  end;

var
  mode : mode_t;

  -- source
  sent : 1..PACKETS+1;          -- next PSN to send for the first time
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
  contexts_made : 0..2;
  next_in_order : 1..PACKETS+1;

-- HELPERS

function wire_count() : 0..PACKETS*2*IN_FLIGHT;
var total : 0..PACKETS*2*IN_FLIGHT;
begin
  total := 0;
  for p : psn_t do
    for o : boolean do
      total := total + wire[p][o];
    end;
  end;
  return total;
end;

function back_count() : 0..ACKS_IN_FLIGHT*(PACKETS+1)*SELECTIVE_CODES*2;
var total : 0..ACKS_IN_FLIGHT*(PACKETS+1)*SELECTIVE_CODES*2;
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

-- last PSN up to which every PSN is acknowledged at the source
function source_base() : count_t;
var base : count_t;
begin
  base := PACKETS;
  for p : psn_t do
    if !acked[p] & base = PACKETS then
      base := p - 1;
    end;
  end;
  return base;
end;

function reference_cumulative() : count_t;
var c : count_t;
begin
  c := PACKETS;
  for p : psn_t do
    if !accepted[p] & c = PACKETS then
      c := p - 1;
    end;
  end;
  return c;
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
      if c + 1 + i <= PACKETS then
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

procedure retire();
begin
  context.closed := true;
  undefine context.bitmap;
  undefine context.coalesce;
  if MUTANT = 1 then
    hashed := false;
  end;
end;

-- RECEIVER
-- A packet that the receiving state does not expect stops the check.

procedure receive(psn : psn_t; open : boolean);
var slot : slot_t;
var d : -PACKETS..PACKETS;
begin
  last_decision := NONE;
  undefine last_reason;

  -- lookup and creation
  if !hashed then
    assert open "packet without open flag finds no context";
    context.valid := true;
    context.closed := false;
    context.cumulative := 0;
    context.close_held := false;
    for s : slot_t do
      context.bitmap[s] := false;
    end;
    context.coalesce := 0;
    hashed := true;
    contexts_made := contexts_made + 1;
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
  assert !accepted[psn] "accepted twice";
  accepted[psn] := true;
  assert delivered[psn] = 0 "delivered twice";
  delivered[psn] := 1;
  if mode = ORDERED then
    assert psn = next_in_order "ordered delivery out of order";
    next_in_order := next_in_order + 1;
  end;

  context.bitmap[slot] := true;
  while context.cumulative < PACKETS & context.bitmap[(context.cumulative + 1) % WINDOW] do
    context.bitmap[(context.cumulative + 1) % WINDOW] := false;
    context.cumulative := context.cumulative + 1;
  end;
  context.coalesce := context.coalesce + 1;
  if psn = PACKETS then
    context.close_held := true;
  end;

  if context.close_held & context.cumulative = PACKETS then
    retire();
    post_ack(FINAL);
  elsif d > 0 then
    post_ack(GAP);
  elsif context.coalesce = ACK_COALESCE then
    post_ack(COALESCE);
  end;
end;

-- SOURCE
-- PSNs 1 to PACKETS with start PSN 1, so C starts at 0 and an open packet's
-- offset is its PSN less 1. Every packet sent before the first acknowledgment
-- arrives carries the open flag, and PSN PACKETS carries the close flag.

procedure take_ack(cumulative : count_t; code : selective_t; final : boolean);
var rest : selective_t;
begin
  assert cumulative < sent | cumulative = 0 "acknowledgment beyond the last PSN sent";
  for p : psn_t do
    if p <= cumulative then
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
  if final & cumulative < PACKETS then
    assert aborted "final acknowledgment before the close PSN";
    finished := true;
  end;
  if source_base() = PACKETS then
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
    contexts_made := 0;
    next_in_order := 1;
  end;
end;

-- SOURCE RULES

rule "send next PSN"
  !finished & sent <= PACKETS & wire_count() < IN_FLIGHT
  & sent <= source_base() + WINDOW + (MUTANT = 3 ? 1 : 0)
==>
begin
  send(sent);
  sent := sent + 1;
end;

ruleset p : psn_t do
  rule "retransmit"
    !finished & p < sent & !acked[p] & wire_count() < IN_FLIGHT
  ==>
  begin
    send(p);
  end;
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
  post_ack(context.closed ? FINAL : REQUEST);
end;

rule "close request"
  hashed & context.valid & !context.closed
==>
begin
  last_decision := NONE;
  aborted := true;
  retire();
  post_ack(FINAL);
end;

-- RECLAIM
-- Allowed only after the source has finished and the fabric holds no packet
-- of the connection, which stands for the maximum packet lifetime.

rule "reclaim closed context"
  context.valid & context.closed & hashed
  & (MUTANT = 2 | (finished & wire_count() = 0))
==>
begin
  hashed := false;
  undefine context;
  context.valid := false;
end;

-- OWNERSHIP

invariant "one context per connection"
  contexts_made <= 1;

-- DATA

invariant "cumulative PSN equals the reference"
  (context.valid & !context.closed) -> context.cumulative = reference_cumulative();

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
  (finished & !aborted) -> forall p : psn_t do delivered[p] = 1 end;

invariant "no acknowledgment for an unaccepted PSN"
  forall p : psn_t do acked[p] -> accepted[p] end;

-- PROGRESS

liveness "connection can finish"
  finished;
