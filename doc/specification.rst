PDS engine specification
========================

The PDS engine (``pds``) is the receive side of the packet delivery sublayer
for one 800 Gb/s port of the NIC. It takes one transport header per cycle at
850 MHz, finds or creates the receive context of the header's source, decides
whether the packet is delivered, and builds acknowledgments and close records.
The contexts live in four identical slices (``pds_slice``, hardened once and
placed as ``u_slice0`` to ``u_slice3``), each holding 128 contexts in six
128x64 register files. The top holds the port registers, the hash and
dispatch, the decision merge, the acknowledgment and close queues, the
register port, and two pipeline stages for a neighbor's 1,056-bit payload bus.

Everything seen at the ports and registers is specified in the PDS engine
interface, and this note does not repeat it.

Function
--------

The source key (fabric address and source PDC identifier, 48 bits) selects a
slice by hash, so every packet of one source, duplicates and retransmitted
first packets included, meets in the same slice. The slice looks the key up,
creates a context on a first packet (open flag) without a handshake, applies
the context's delivery mode against its cumulative PSN and receive bitmap, and
writes the new state back. Each header gets one decision, in order, 11 cycles
after acceptance. Acknowledgments are built from the state row alone and are
never dropped. A context retires when its cumulative PSN reaches its close
PSN, or on a send-side close request, and then stays as a closed context until
its index is needed.

A slice takes one event a cycle, header or send-side event, even when
consecutive events hit one context. One header per cycle is 850 Mpps. The
port needs 676 Mpps at 128-byte packets (800 Gb/s over 148 bytes a packet,
with 20 bytes of preamble and gap), so about 26% is in hand for the rare
dispatch bubbles described below.

The payload bus passes through on ``clk_mac`` and is never interpreted.

Targets
-------

=========================== =============================================================
Item                        Target
=========================== =============================================================
``clk_core``                850 MHz (1,176 ps), setup uncertainty 35 ps
``clk_mac``                 781.25 MHz (1,280 ps), setup uncertainty 38 ps
``clk_reg``                 100 MHz (10 ns), setup uncertainty 300 ps
Hold uncertainty            8 ps on every clock
Corners                     setup at SS (0.63 V, 100 C), hold at SS and FF (0.77 V, 0 C),
                            5% OCV
Modes                       ``func``, and ``shift`` at 100 MHz on every clock
Header accepted to decision at most 14 ``clk_core`` cycles without contention (11 by
                            construction)
Throughput                  one header per cycle
``clk_core`` skew           100 ps, flat through the hierarchy
SLVT share                  at most 35% of cells at each level
Slice utilization           53% on the routed database
Top channels                at most 12 um wide
Static IR drop              2.5% per rail at 1.5 mW per macro, split 0.5% in each slice
                            and 2.0% at the top
Size                        24,747 cells a slice and 15,135 at the top at synthesis,
                            114,123 over all levels, and 27 macros (planned: about
                            22,000 a slice and 103,000 in all; see Bitmap window);
                            release 1.1: 24,928 a slice, 114,847 over all levels
Routed database             no signal wire on a reserved track, no padding violation,
                            trunk clock wire on its layers
=========================== =============================================================

The port budgets are in the section on timing.

Slice choice and hashing
------------------------

The top hashes the key with a fixed H3 hash of 16 bits, each bit the parity of
the key under one mask (the masks are listed in the interface, section Slice
choice and hash). Bits [1:0] choose the slice, bits [8:2] the set of hash way
0 and bits [15:9] the set of way 1. The two slice bits are hashed from the
pins ahead of the port register, where the port budget leaves room, since the
dispatch choice that follows them is the top's longest path. The set bits
are hashed between the port register and the dispatch register, and the two
set indices travel to the slice with the key (``in_set0``, ``in_set1``), so
the slice computes no hash.
The three fields come from independent mask columns, so the keys of one slice
spread over all 128 sets of each way.

A hash row holds one entry (key 48, context index 7, valid 1, so 56 of its 64
bits), which gives every key exactly two slots. Beside the two ways each slice
has a stash of 32 entries in flops, searched in the same cycle. A new key is
inserted into way 0 if its slot there is empty, else into way 1, else into the
lowest free stash entry.

The refusal rate of new keys comes from the reference model's churn study of
one slice, which keeps a number of contexts live and closes one at random for
each new key. The study has no reserve, and its closed contexts keep their
slots until no index is free, so its table holds about 127 keys whatever the
number of live contexts, and the rate hardly depends on that number. The
slice as built keeps 8 indices free while a closed context is reclaimable,
so with 120 live contexts it holds about 121 keys. In a simulation of that
churn with ``RETAIN_TIME`` = 0 the block refused none of 6,000 new keys.

============= ========= ============================ ============================
Live contexts Keys held Refused per 10,000, stash 32 Refused per 10,000, no stash
============= ========= ============================ ============================
64            127.0     1.42 (1.23 to 1.61)          2,400 (2,385 to 2,414)
96            127.0     1.31 (1.14 to 1.49)          2,405 (2,392 to 2,418)
120           127.0     1.36 (1.16 to 1.57)          2,399 (2,388 to 2,411)
128           127.0     1.37 (1.18 to 1.56)          2,397 (2,385 to 2,410)
============= ========= ============================ ============================

The table describes the study's slice without the reserve. Keys held counts
the keys in the ways and stash, open and closed, when the new key is tried.
The ranges are 95% intervals over the trials. The figures were made by
``python3 model/hash_study.py`` (seed 1, 32 trials a cell, each counting
150,000 new keys with the stash or 15,000 without, after 2,000 warm-up
keys), in 31 s on four workers. With the stash about 1.4 in
10,000 new keys are refused at 128 live contexts, against the aim of 1 in
1,000. Without it almost a quarter are refused.

The hash is linear, so keys can be computed to share one slot pair. Such a
set holds at most 34 contexts at once (two slots and the whole stash), and the
next key of the set gets ``TABLE_FULL``. This gives a test a way to fill
the stash on purpose.

Slice pipeline
--------------

Edges count from the rising edge of ``clk_core`` at which the header is
accepted (edge 0). A send event counts from its own acceptance at the event
port register, plus any wait in dispatch.

==== ===== ================================================= ======================================
Edge Level Register                                          Unit
==== ===== ================================================= ======================================
0    top   header (or event) port register                   ``pds_hdr_in``, ``pds_evt_in``
1    top   hash and dispatch register, drives ``in_*``       ``pds_dispatch``
2    slice input register                                    ``pds_slice_in``
3    slice probe register (stash and pending compares),      ``pds_lookup``
           both hash macros capture the read address
4    slice lookup register: hit, way, index, allocation      ``pds_lookup``, ``pds_free_list``
5    slice address register, state and bitmap macros         ``pds_ctx_update``
           capture the read address
6    slice read register: base state, offset class           ``pds_ctx_update``
7    slice update register: decision, new state and bitmap   ``pds_ctx_update``
8    slice state, bitmap and hash macros written, delayed    ``pds_ctx_update``, ``pds_ack_build``
           copy, acknowledgment build register
9    slice output register (``dec_*``, ``ack_*``, ``cls_*``) ``pds_slice_out``
10   top   decision merge register, record merge registers   ``pds_dec_merge``, ``pds_merge_skid``
11   top   decision output register at the east edge,        ``pds_dec_merge``, ``pds_merge_skid``
           records written into the skids
==== ===== ================================================= ======================================

The decision is at the port 11 cycles after acceptance, against the bound of
14. The bench's sustained workload (``test=workload`` in ``signoff run --only
bench``) measures 850.3 Mpps of headers and a largest latency of 11 cycles.
The three spare cycles are kept for timing repair and are not spent on
features. The slice's own latency is fixed at 7 edges (input register at edge
2, output register at edge 9) for every event. A send event passes the same
stages and gives no decision. A reclaim takes a stage slot in which no event
entered and gives no output.

Forwarding
----------

The slice behaves as if it handled one event at a time. Three hazards break
that in a plain pipeline, and each is closed by forwarding.

**Same context, back to back.** Event k writes its state and bitmap at edge 8.
Events k+1, k+2 and k+3 capture their read addresses at edges 6, 7 and 8, and
a read and a write of one address at one edge return the old data. An event
therefore takes its base state, by context index and newest first, from the
result of the event one ahead, of the event two ahead (then in the update
register), of the event three ahead (then in the delayed copy) or from the
macros. All but the
first are chosen in the address stage, between edges 5 and 6, and the read
register holds the chosen row. Whether the event one ahead has the same
context is decided there too, and the update stage then takes that event's
result straight from the update register. Reclaims take no part, since
their index is never marked found. Within three slots behind a reclaim only a
creation can name its index, and a creation starts from a fresh row.

A creation ignores both the macro read and forwarding and starts from a fresh
row. The index it takes can have been freed by a reclaim one or two cycles
earlier, whose invalid row, or the old context's row, is still in flight.

**First packets.** An allocation is decided at edge 4 (the lookup register),
and the hash row and stash entry are written at edge 8. Events k+1 to k+5
capture their hash read addresses at edges 4 to 8 and read the old rows.
Each therefore compares its key, and its way and set, with the inserts and
reclaims of the five events ahead of it. The probe stage compares against the
operations of the events two to five ahead, and the lookup stage against that
of the event one ahead, which is formed in the same cycle.

- A pending insert of the same key is a hit on the new context, so two open
  packets with one key get one context. At a distance of five the insert is
  written at the edge of the read, so it must still be compared.
- A pending insert into one of its slots, or into a stash entry, makes that
  place taken, so two new keys never take one place.
- A pending reclaim empties its place and removes the hit of its key. A place
  whose newest pending operation is a reclaim counts as empty, and the two
  writes stay in order at edge 8.

The free list is kept in flops and updated at the lookup edge, so the next
lookup already sees an index taken or freed.

**Retirement in flight.** A retirement is decided in the update stage and
marks the state row closed. An event behind it on the same context sees the
closed state through the forwarding above and is handled as a late duplicate
(``DROP_DUP`` and a ``FINAL`` acknowledgment). The closed context keeps its
hash entry, so later lookups still hit it, through the pending compares up to
five events behind and through the hash after that. The closed list is
written with the state row at edge 8.

Update loop
-----------

The update register feeding itself through the base select is the only
single-cycle loop of the block. It can be retimed but never pipelined,
because event k+1 needs event k's result in the next cycle. We keep the loop
short as follows.

- The bitmap is a ring of ``BITMAP_WINDOW`` (W) bits indexed by PSN modulo W.
  Bit positions are absolute, so setting a bit, finding the end of a run and
  clearing passed bits need no shifter.
- The state row holds the next PSN (C + 1), so that d = 0 is a plain
  equality.
- The base state is chosen a stage ahead (see Forwarding), and with it the
  class of the PSN's offset from the base's next PSN (behind, equal, inside
  the window, beyond) and the base's bit at the PSN's position. Inside the
  loop only the result of the event one ahead can replace them.
- That event's new next PSN is not known before the loop, but it lies between
  its own base's next PSN and W above it. The offset of the PSN from that
  base is computed in the address stage and classified coarsely (0 to 2W - 1,
  just above -2\ :sup:`31`, otherwise negative, otherwise beyond). The loop
  subtracts only the low 10 bits (log2 W + 3) of the update register's next
  PSN from the PSN's and combines the result with that class.
- The ring positions at or above the PSN's own (a thermometer) are registered
  at edge 6. The run of received PSNs from the PSN on is found by two
  prefix-AND chains, one over the positions above it and one from position 0
  for a run that wraps, and an encoder gives the run's end. There is no
  rotator.
- The new next PSN is the PSN's upper bits, or their increment precomputed
  for a run that wraps, with the run's end as its low bits, so the loop has
  no adder.
- The close PSN is held modulo 256 (see Memories), and retirement on a run
  only checks that every ring bit from the PSN up to the close position is
  set.

What stays in the loop is the two-way base select, the 10-bit subtract, the
bit select at the PSN's position, the two runs and the encoder, the close
check, the decision and the new state. The plan allowed SLVT cells for it
within the 35% cap. It closed without them: at the first placement the loop's
path (read register to update register) has 19 levels, 4 LVT and 15 RVT, and
61.8 ps of slack at SS with scan flops, clock gates, OCV and uncertainty in.
The routed slice of run 13 has 1.0% SLVT cells. The figures of each stage
are under Timing.

Lookup path
-----------

The input register drives both hash macros' read addresses, which they
capture at edge 3. The stash compares (32 entries of 48 bits, from flops) and
the compares against pending inserts and reclaims run beside the macro read,
into the probe register at the same edge. In the lookup stage the ways' data
arrive 240 ps after the clock (derated), are compared with the key, and are
merged with the probe's results and the operation of the event one ahead
into hit, way, context index and, for a miss with the open flag, the
allocation (place and lowest free index). The lookup register feeds the
state and bitmap read addresses directly, so the stage from edge 4 to edge 5
holds only wire and the macro setup of 50 ps.

The lookup stage is the second path that sets the clock: the 240 ps read, a
48-bit compare, the way select and the index mux. The plan let it take one of
the spare cycles if it missed by more than 5% of the period after the first
placement. It had 123.1 ps of slack there, and has 40.9 ps after routing in
run 13, so it keeps its single cycle and the decision stays at edge 11.

Free list, closed contexts and reclaim
--------------------------------------

``pds_free_list`` keeps the free indices as a 128-bit vector with a count,
and gives the lowest free one at the lookup edge. For each index it also
keeps a closed bit, a 2-bit age and the context's place in the table (way and
set, or stash entry, 9 bits), 1,536 flops in all, in place of an ordered
list. The place is written at retirement from the state row, which carries
it, so a retirement by any event can record it. A reclaim empties that place
at its write edge, and later lookups compare against it in the lookup stage
before any state could be read.

Retention is counted in ticks. The top sends every slice a one-cycle
``cfg_retain_tick`` every ``RETAIN_TIME`` x 1,024 cycles, and
``cfg_retain_off`` while ``RETAIN_TIME`` is 0, with no tick then. A write to
``RETAIN`` restarts the period and raises both pins for one cycle, a pair
that means a restart to the slice. The slice registers both at its pins and
holds the off level through a restart. A context's age is cleared when it
retires, whenever an event finds it at the lookup edge and at a restart, and
counts ticks up to 2. A context is reclaimable while it is closed and its age
is 2, or at once with retention off. Two ticks after the last event or
restart lie between T and 2T later, which gives the interface's bounds, and
a restart reaches the ages three cycles after the write's access in the
core, well before the write is acknowledged.

A reopened context (rule 2 of Header processing in the interface) is decided
in the update loop from the forwarded state, with the close PSN rebuilt from
its low byte, since it always lies within 128 of the cumulative PSN. Its
state is chosen ahead of the advance select, so reopening adds no level to
the loop, and the update register clears its closed bit.

Reclaims are chosen from two registered candidates, the lowest reclaimable
index and the lowest reclaimable index whose place is the stash, so they lag
the closed and age bits by a cycle. The lookup register names the holders of
a refused key's two slots, read from the hash macros. A slot filled by an
insert still in the pipeline holds a new, open context and is not named.
One refusal for want of a slot waits at a time and goes ahead of the
reserve. ``reclaim_req`` is high while a target is chosen, and the top gives
the slice a cycle without an event within 8 cycles. The reclaim then enters
the input register with its index and place, and at its lookup edge it is
checked again: if its context is no longer closed, has a young age, or was
found by one of the four lookups just ahead of it, it is dropped and passes
as an empty slot. Otherwise it frees the index there, and empties the hash
row or stash entry and writes the state row invalid at its write edge, with
the forwarding above. The next reclaim is chosen a cycle after the previous
one settles, when the candidates are current again.

For one slot refusal, the reclaim reaches the lookup register 9 cycles after
the refused header's acceptance edge in simulation when the top gives the slot at once, and the
interface promises 32 cycles, which leaves room for the top's 8-cycle wait.
A dropped reclaim sets a mark (``dropped_q``). While it is
set, the reserve candidate is the lowest reclaimable index above the dropped
one, which ``target_q`` still holds, so the 128-bit reclaimable vector is
masked by a comparison with ``target_q`` ahead of the reserve tree. The mark
ends at the next choice, by refusal or reserve, or once the registered
reserve candidate shows nothing reclaimable above the dropped index. It is
cleared from the registered candidate rather than from the tree itself,
which keeps the tree off the mark's own input, and the fallback to the
lowest index then comes two cycles later. The stash candidate and the slot
holders of a refusal are not masked, since a refusal is judged once.

Without the mark, a closed context that events find every few cycles with
retention off would cancel the reclaims chosen for it again and again, and
no other context would be reclaimed while it stayed the lowest. With the
mark, such a context costs one dropped reclaim before each reclaim of a
context above it, and every reclaim while it is the only reclaimable one.

Memories
--------

The block has 27 macros as placed. All are ASAP7 register files with one read
and one write port on one clock, behind the wrappers ``pds_sram_128x64`` and
``pds_sram_64x64``, which tie the write masks to all ones.

================= ========== =================================== ==== =========
Instance          Level      Contents                            Rows Bits used
================= ========== =================================== ==== =========
``u_hash_way0``   slice (x4) hash way 0 (key, index, valid)      128  56 of 64
``u_hash_way1``   slice (x4) hash way 1                          128  56 of 64
``u_state_low``   slice (x4) state row, bits 63:0                128  64
``u_state_high``  slice (x4) state row, bits 127:64              128  64
``u_bitmap_low``  slice (x4) bitmap ring, low half               128  W/2
``u_bitmap_high`` slice (x4) bitmap ring, high half              128  W/2
queue low half    top        acknowledgment records, bits 63:0   128  64
queue high half   top        acknowledgment records, bits 127:64 128  64
close queue       top        close records                       64   58 of 64
================= ========== =================================== ==== =========

The six slice macros and the two acknowledgment-queue halves are
fakeregfile_128x64 (8.36 x 33.6 um, 281 um2), and the close queue is
fakeregfile_64x64 (8.36 x 28.0 um). A slice's six macros take 1,685 um2.

The state row holds these fields. There is no generation field.

==================================================== =============== ====
Field                                                Bits            Size
==================================================== =============== ====
next PSN (C + 1)                                     31:0            32
close PSN modulo 256                                 39:32           8
coalescing count                                     47:40           8
place in the table (kind, then set or stash entry)   56:48           9
close PSN held                                       57              1
mode                                                 59:58           2
closed                                               60              1
valid                                                61              1
C has moved since the start                          62              1
source key                                           111:64          48
spare, written as zero                               63, 127:112     17
==================================================== =============== ====

The source key is kept so that any event, a send event or a late duplicate,
can build its acknowledgment from the state row alone, and the place so that
any retirement can enter it on the closed list. The close PSN is set only by
a delivered packet, so it lies within W of C while it is held, and the
context retires when C reaches it. Its low 8 bits therefore name it, and the
loop needs only its ring position. The valid bit is written but never read,
since a row is read only after a hash hit. At creation the address stage
ignores the rows it read and starts from an empty ring, so the bitmap needs
no initialization. The acknowledgment build treats the ring of a closed
context as empty.

All signal pins of a macro sit on M4 along one long edge (x = 0, over 31.8 um
of the 33.6 um side), and the macro blocks M1 to M4 over its whole footprint.
An upright macro is therefore reached along M4 from its pin side only, and
needs standard-cell rows at least 14 um wide there.

The Liberty views are typical only. Every arc through them carries a 10%
derate each way, and timing through them is marked as an estimate. Read data
come 218 ps after the clock (240 ps derated), and setup is 50 ps. The view's
hold constraint is 13 ps. With clock skew and the hold uncertainty we expect
each macro input to need about 50 ps of hold at every corner, and leave room
for about five hold buffers an input beside the pin edge.

Acknowledgment and close paths
------------------------------

Each slice emits at most one acknowledgment and one close record per event,
from its output register at edge 9, with no back-pressure. Dispatch sends at
most a header and a send event a cycle, to different slices, so the four
slices together emit at most two records of each kind a cycle.

Both kinds take the same path, built from ``pds_merge_skid``.

- **Merge register.** Two slots right behind the slice outputs, loaded at
  edge 10. The record of the lower-numbered slice goes to the first slot and
  the other to the second, so only this order by slice lies on the spine
  wire.
- **Skid.** Eight entries. At edge 11 both slots are written in one cycle,
  the first slot first. The skid's head moves into the macro queue, one
  record a cycle, while the queue has room.
- **Queue.** ``pds_ack_queue`` holds 128 records in the two 128x64 macros,
  written and read together. ``pds_close_queue`` holds 64 records of 58 bits
  in one 64x64 macro.
- **Output stage.** ``pds_queue_output`` puts a prefetch register and the
  output register behind the macro, and streams one record a cycle while the
  port's ready is high. A read is issued only when the record it returns has
  a register to go to, so the macro's read data need not be held.

``STATUS`` counts a queue's records in its skid, in its macro and in its
output stage (a read issued, the prefetch register and the output register,
two records at most), which are the records not yet taken at the port, and
saturates at the macro's entries, 128 for acknowledgments and 64 for
closes.

Records leave in the order in which their events passed the update stage,
lower slice first within a cycle, as the interface states. The final
acknowledgment and the close record of one retirement leave the slice
together and enter their skids at the same edge, so the close record reaches
its port only after the acknowledgment has entered its queue.

No record is ever lost, because dispatch keeps two rules before it lets
anything in that could produce one.

- **Queue space.** Every header or event accepted and not yet past the merge
  register can still bring one record of each kind. Dispatch counts them: the
  two port registers, the two-entry event skid, and ten flight stages that
  follow each dispatch cycle from the dispatch register to the merge register
  (0, 1 or 2 items each). It adds 4 for the acceptances of the next two
  edges, which can no longer be stopped because ready is a register.
  ``hdr_ready`` and ``evt_ready`` are high in the next cycle only while this
  sum plus the records in the skid and the macro is at most the macro's
  entries plus the skid's 8 (136 for acknowledgments, 72 for closes). Records
  leave the skid and macro only towards the port, so together they never
  hold more than that.
- **Skid room.** While the macro has room, the skid passes on one record a
  cycle, so it grows only in a cycle that brings two records, and by one.
  Two records of a kind in one cycle come only from a dispatch cycle that
  sent a header and a send event together. Dispatch sends an event beside a
  header only while the fuller skid's occupancy (counted as at least 1), plus
  the dispatch cycles with two items among the ten in flight, plus this one,
  is at most 7. Otherwise the event waits in the event skid, within its
  8-cycle limit, and goes in a cycle without a header.

With the macro never full, a skid thus holds at most 7 records. Once the
macro has filled, it stays within one record of full until the skid is
empty, because the skid refills it as fast as the port drains it. The first
rule then leaves room for at most 9 records in the skid and in flight, one of
which moves into the macro at each edge, so the skid holds at most 8.

With ``ack_ready`` and ``cls_ready`` high the queues drain one record a
cycle, and headers alone (at most one record each) never lower the readies
for the first rule. A skid shrinks only in a cycle that brings no record. So
when every header yields a record (coalescing 1) and headers come every
cycle, a few events can go beside headers, and after that each event waits
for its limit and takes the place of one header. The cases of the design
review (a six-packet connection at coalescing 1, and ``ack_ready`` held low
across a retirement) are covered by the first rule.

Dispatch
--------

``pds_dispatch`` gives each slice at most one event a cycle through its input
bus.

- A header goes to its slice in the cycle after acceptance.
- Send events keep their order, from the event port register through a skid
  of two entries. Only the oldest can go in a cycle. It goes alone in a cycle
  without a header, or beside the header when its slice is another and the
  record skids have room (see Acknowledgment and close paths). ``evt_ready``
  is high in the next cycle only while the skid, with the event accepted at
  this edge, still has an entry free.
- A slice with ``reclaim_req`` high uses any cycle in which it receives no
  event for a reclaim. After three cycles with ``reclaim_req`` high in which
  the slice did receive one, the reclaim is urgent. No event then goes to the
  slice unless it has reached its limit, and ``hdr_ready`` is lowered for one
  cycle unless the empty cycle is already assured (the current dispatch
  leaves the slice empty, or ``hdr_ready`` is already low and no event at its
  limit for that slice comes next).
- A send event that has waited 8 cycles takes its slice's slot. The top
  lowers ``hdr_ready`` a cycle ahead, since ready is a register and the slice
  of the next header is known only after its hash, so the dispatch cycle at
  the limit carries no header. The second event in the skid can reach its
  limit in the next cycle, which costs one more header cycle.

We state the bound as follows. A send event enters its slice at most 8 cycles
later than it would without contention, so it is processed after every header
accepted with or before it and before every header accepted more than 8
cycles after it. A reclaim enters its slice's input register at most 6 cycles
after ``reclaim_req`` rises, one more for each send event of that slice that
reaches its limit in between, so within 8 cycles.

The cost in headers is one cycle for each event that reaches its limit and
for each urgent reclaim. An event waits only while headers go to its slice in
consecutive cycles, or while the record skids lack room. With keys spread by
the hash and skids with room, it reaches 8 cycles with a probability of 4^-8
(about 1 in 65,000). In the worst case, with every header and every event
for one slice, two events are served in every ten cycles and eight headers
are accepted, 680 Mpps, still above the port's 676 Mpps.

Clocking
--------

============ ========== ======== ============================================
Clock        Frequency  Period   Clocks
============ ========== ======== ============================================
``clk_core`` 850 MHz    1,176 ps slices, dispatch, merges, queues, registers,
                                 core side of the register port
``clk_mac``  781.25 MHz 1,280 ps the two payload stages only
``clk_reg``  100 MHz    10 ns    the register port's own side
============ ========== ======== ============================================

The core clock follows from the packet rate above. ``clk_mac`` is the MAC's
clock, 800 Gb/s over 1,024 data bits. The three clocks are mutually
asynchronous.

The only crossing is the register port. ``pds_reg_port`` registers the
request on ``clk_reg``, and direction, word address and write data at the
same edge (see Resets). The registered request passes into ``clk_core``
through a two-flop synchronizer (``pds_sync``), and capture registers on
``clk_core``, which the synchronized request enables, take the held words.
``pds_regs`` performs the access, holds the read data, and raises an
acknowledge that returns through another ``pds_sync``. The port takes the
read data with the acknowledge and lowers the request to the core at the
same edge, and a new request waits until the acknowledge is low again, so
the read data stand still from the access until the port has taken them.
The held words cross without synchronizers, since they are stable for at
least two cycles of the receiving clock before the synchronized request or
acknowledge uses them.

In the constraints every path between the two clocks, the held words
included, is bounded by one core period (1,176 ps) without clock latency and
has no hold check, and so are the paths from the reset inputs.

In shift mode all three clocks run at 100 MHz and ``scan_en`` is held at 1 by
case analysis, in functional mode at 0. Each mode has its own constraints at
both levels.

Clock gates (``pds_clock_gate``, an ICG with its test enable on ``scan_en``)
gate the slice's wide pipeline registers by stage valid. The stage valid bits
themselves are not gated, because the forwarding compares read them in every
cycle. In shift mode every gate passes its clock.

Resets
------

Each of ``rst_core_n`` and ``rst_reg_n`` is synchronized in its own domain by
``pds_reset_sync``. It is built from two DFFASRHQNx1 flops (asynchronous set,
not a scan flop) and kept off the scan chains. Its output asserts at once with
the reset pin and releases after two edges of its clock. Every ready and valid
output of the domain is gated by it, so no port accepts a transfer in the
cycle in which a reset falls. The library has no scan flop with an
asynchronous reset, so every register behind the synchronizers uses a
synchronous reset, and a reset must last at least two edges of its clock
while the clock runs. The payload stages and the register port's read data
in the core have no reset.

- ``rst_core_n`` alone clears the slices, dispatch, merges, queue pointers,
  counters and configuration. The registers of the top and the slices take
  their synchronous reset from a registered copy of the synchronizer output,
  so that the large reset net stays off the short port paths, and the
  synchronizer output itself gates only the ready and valid outputs. The top
  has 550 ps to bring the copy to the slices' pins. After release
  ``pds_slice_init`` writes every hash and state row invalid, one address a
  cycle in 128 cycles, and fills the free list. ``hdr_ready`` and
  ``evt_ready`` stay low until all four slices report ``init_done``. In a
  slice the reset wins over a counter write at the same edge. The top never
  drives the write strobe into a reset of one edge, so a bench of the slice
  alone (``tb/pds_slice_counter_tb.sv``) checks that rule.
- The register port's ``clk_reg`` side sees ``rst_core_n`` through a third
  ``pds_reset_sync``, on ``clk_reg``. While it is low the port takes no
  acknowledge and holds the acknowledge's synchronizer cleared, so an
  acknowledge that the reset cut short is never taken. The request to the
  core stays high until an acknowledge is taken, so an access that was not
  acknowledged when the reset fell is started again after it. One that was
  acknowledged is not, since the port lowered the request at that edge, and
  ``reg_ack`` stays high until ``reg_req`` falls. The read data have no
  reset, so a core reset cannot change them while the port takes them.
- ``rst_reg_n`` alone resets the ``clk_reg`` side of the register port. The
  synchronizer output only gates ``reg_ack`` and ``reg_rdata``. The port's
  registers take their synchronous reset from a copy that passes the
  synchronizer output through two more ``clk_reg`` flops, so that the reset
  also asserts on a clock edge. An assertion that falls just before an edge
  then cannot reach some flops of that edge and miss others. Direction, word
  address and write data are taken into ``clk_reg`` registers without reset
  at the edge that registers the request, and the core captures those, so a
  write always carries the words presented with its request, even when the
  requester changes its pins as the reset falls. A request that has already
  reached the core is completed there once, and its acknowledge is dropped
  when it returns. After release the port raises no new request until the
  returning acknowledge is low.

The outcomes at the ports, including a register access during initialization
and a request in the first cycle after a reset, are given in the interface,
section Resets.

Scan
----

Every flop outside the reset synchronizers is an RVT scan flop of the SDFH
family. SDFHx1 has only an inverted output, so a chain inverts at some
stages, and the shift simulation allows for it. Chains stay within one clock
and hold at most 400 flops each. They are stitched by location after the
first global placement. The reset synchronizers are off the chains, the
second stage of every ``pds_sync`` follows its first stage on its chain, and
no chain ends on a first stage.

The chain counts are set in the package (``SLICE_SCAN_CHAINS`` and the top's
counts for each clock) and give the width N of ``scan_in`` and ``scan_out``.
The slices' chains come first in the top's numbering, then the top's
``clk_core``, ``clk_mac`` and ``clk_reg`` chains. Scan ports sit on the south
edge of the top and among the spine-facing pins of each slice. In shift mode
they are timed with 4 ns each way, and in functional mode with 300 ps, since
the last flop of a chain drives its port in both modes.

The counts below are those of the routed netlists, as the project's scan
check traces them (``scripts/check_scan.py`` on ``build/pds_slice/final`` and
``build/pds/eco``, run 13). The top's six reset synchronizer flops (three
synchronizers) are not on the chains.

============= ============ ===== ====== ===============
Level         Clock        Flops Chains Flops a chain
============= ============ ===== ====== ===============
``pds_slice`` ``clk_core`` 6,007 16     367 to 376
``pds``       ``clk_core`` 3,476 12     286 to 290
``pds``       ``clk_mac``  2,112 6      352
``pds``       ``clk_reg``  77    1      77
============= ============ ===== ====== ===============

N is therefore 83 at the top, of which the slices' chains take 64. The same
check shifts a random pattern through every chain of each level in a
simulation of the routed netlist, and all 16 slice chains and all 83 top
chains deliver it with the length and inversion that the netlist gives.

Floorplan
---------

The floorplan follows the data flow west to east. It is drawn by the flow from
the measured area of each synthesis with the construction below, whose
factors are in the flow's settings of each level.

Slice
~~~~~

The slice core is sized for 53% utilization on the routed database, counting
standard cells (taps included) and macros over the core. Scan, the clock tree,
hold buffers and repair add to the synthesized cell area, so the outline is
set from routed area, not from the netlist.

The plan started from 22,000 cells at about 0.11 um2 (2,420 um2, 2,783 um2
grown by 15%) and 1,685 um2 of macros, a core of 8,430 um2 and a slice of
about 153 x 55 um. The first synthesis gave 22,390 cells but 3,511 um2, an
average of 0.157 um2 a cell. The slice is mostly flops: its 6,386 flops are
28% of the cells and take 1,863 um2, 53% of the cell area. The slice is
therefore both wider and taller than planned, and the outline was derived
again from measured area.

- The growth is taken from the routed slice of the frozen RTL (run 12): its
  3,625.4 um2 of synthesized cells and 54.0 um2 of taps were 4,560.0 um2 of
  cells and taps once routed (scan flops, port buffers, repair, the clock
  tree and hold buffers), 1.24 times as much. The first placement's factor
  (1.19 from synthesis to placement, times 1.08 for the tree and hold
  buffers, 1.28 in all) overstated it and left the routed slice at 51.6%.
- With 3,625.4 um2 of cells, 54.0 um2 of taps and 1,685.4 um2 of macros, the
  core is (1.24 x 3,679.4 + 1,685.4) / 0.53 = 11,788 um2.
- A slice of w x h um gives a die of 2w + 24 by 2h + 97 um (6 um gaps, the
  12 um channel and an 85 um spine), and the core lies 1.08 um inside the
  slice's edges. The flow picks the height, in whole rows with the register
  files' pins on M4 tracks, that brings the die nearest 1.6:1, and the width
  follows from the core area in whole sites.

This gives a slice of 178.2 x 69.39 um (12,365 um2) with a core of 176.04 x
67.23 um (11,835 um2), and a top of 381.72 x 236.25 um. The routed slice of
run 13 holds 4,536.2 um2 of cells and 54.0 um2 of taps, at 53.0% with its
1,685.4 um2 of macros by the project's utilization check on
``build/pds_slice/final``, which holds the slice to 53% within half a point.

The six macros stand upright along the outer long edge in back-to-back pairs
(R0 then MY), in pipeline order from west to east (hash, state, bitmap), so
each pin edge faces rows at least 14 um wide. All signal pins sit on the
spine-facing edge on M5, with the clock pin at its middle, grouped in the
order the spine needs them. Signals and supplies stay on M1 to M5.

Top
~~~

The die is 381.72 x 236.25 um (1.62:1, 90,181 um2). The slices sit at the
four corners, about 6 um from the die edges, with a vertical channel of
11.88 um between the west and east slices and a spine of 85.05 um. The gaps
come out at 6.72 and 6.21 um once the slice origins are put on the M5 and
reserved M7 pitch. The north slices are placed R0 and the south slices MX,
so every slice faces the spine with the same pin order.

The spine is laid out from west to east in three groups.

- At the west end stand the header port registers, hash and dispatch, and
  payload stage 1.
- At the center stand the acknowledgment and close merges, the registers and
  the three top macros, upright against the spine's north border under the
  north-edge exits, with their pins facing their logic.
- At the east end stand the decision merge, the decision output registers and
  payload stage 2.

The top's own cells (15,135 at synthesis, 3,938.5 um2 with taps after routing
in run 13)
and its macros (796 um2) fill about a seventh of the spine, which is sized by
horizontal routing, not by logic.

The spine height follows from two counts.

- **West-edge pins.** The payload bus (1,056), the header interface (126) and
  ``clk_mac`` need about 1,190 pins in the spine band. M4 at every second
  track gives 10.4 pins per um and M6 at every second track, less the reserved
  ones, 6.25, so 16.7 per um. The spine is never below 1,190 / 16.7 = 71 um.
- **Crossing nets.** A vertical cut at the center crosses the payload bus
  (1,056), the input buses of the two east slices (2 x 125), the decisions of
  the two west slices (2 x 27) and about a hundred status, configuration and
  counter nets of the far slices, about 1,460 nets. Acknowledgments and
  closes end at the center and do not cross. M4 gives 20.8 tracks per um and the unreserved M6 12.5, about
  33 per um. The cut through a macro loses M4 over the macro's 33.6 um, so an
  85 um spine keeps 85 x 33.3 - 33.6 x 20.8 = 2,130 tracks, about 2,100 for
  the 1,460 nets.

We take a spine of about 85 um, and never below about 71 um. On the first
routed top, global routing left 306 gcell edges over capacity (299
horizontal), almost all between x = 180 and 200 um around the
acknowledgment-queue macros, and judged the design routable within the real
tracks. Detailed routing then finished with no violations.

The routing stage counts the nets that cross the spine through the middle
of each top register file. In run 13 they are 1,876 nets on 3,467 tracks
(M2 1,332, M4 1,072 and M6 1,063) through the acknowledgment queue's high
half, 1,803 through its low half and 1,715 on 3,728 tracks through the close
queue: the spine's own wiring adds about 400 nets to the plan's 1,460.
Global routing of run 13 leaves 139 gcell edges one to three tracks over the
router's adjusted capacity, 113 of them over and beside the acknowledgment
queue pair, where M6 is the only horizontal layer (70 of 82 on M6 before
repair). Run 13 also tried the pair in the channel between the north
slices, off the bus's path: the overflow moved to the channel's foot (179
edges against 164 with the pair in the spine on the same build) and setup
on global routes fell from +42.7 to +13.9 ps, so the pair stays in the
spine (``runs/13_outline_closure.rst``).

Pins
~~~~

===== ======================================================== ====== ======
Edge  Ports                                                    Pins   Layers
===== ======================================================== ====== ======
west  ``pld_in``, ``hdr_*``, ``clk_mac``                       ~1,190 M4, M6
east  ``pld_out``, ``dec_*``                                   ~1,090 M4, M6
north ``evt_*``, ``ack_*``, ``cls_*``                          ~245   M5, M7
south ``reg_*``, ``scan_*``, ``clk_core``, ``clk_reg``, resets ~250   M5, M7
===== ======================================================== ====== ======

West and east pins lie within the spine band at every second track, and the
payload bits are in the same order on both edges, so each bit crosses
straight. ``clk_core`` is at the middle of the south edge and ``clk_reg``
beside the register port. No pin sits on a reserved track.

Reserved tracks and padding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every fifth M6 and M7 track over the whole die is reserved for chip-level
routing, 20% of each layer. The flow blocks them to the router with
obstructions laid from the kit's track pattern, and the LEF abstract leaves
them free. The top's via stacks from M8 down to the slices' M5 straps are
placed between them.

Every master with five or more signal pins gets one site (0.054 um) of padding
on each side. The list is taken from the kit's LEF at build time and the
padding is applied before every legalization. Padding raises the effective
density of the slices, which the routed growth above is meant to absorb.

Clock trees
-----------

- ``clk_core`` enters at the middle of the south edge, rises up the center
  channel on M7 to the spine center, and branches on M6 and M7 to the four
  slice clock pins and the spine's clusters. Inside a slice the tree from its
  pin to the last buffer level stays on M4 and M5. The top balances its
  branches against each slice's insertion delay from its timing view. Skew at
  every ``clk_core`` register and macro clock pin, flat across the hierarchy,
  stays within 100 ps at SS and FF.
- ``clk_mac`` enters on the west edge at the spine and runs the length of the
  spine on M6 to both payload stages.
- ``clk_reg`` enters on the south edge beside the register port.
- Macro clock pins are taken off the net while the tree is built and hung on
  the register tree afterwards, so they are clocked with the flops around them.
- A clock gate with 12 registers or fewer behind it drives them itself,
  without a root buffer of the tree, and is an ICGx5 so that their clock slew
  stays within 60 ps at TT, if its box with those registers spans at most
  40 um (half-perimeter); a wider one keeps the tree's buffer among its
  registers. The short net from such a gate to a root buffer was where the
  router left most trunk wire below M4 in the free list's dense rows. At the
  run 13 outline an ICGx5 over 48.5 um gave 62.2 ps at TT, and with the span
  rule 86 gates drive their registers directly and the worst clock slew at
  TT is 48.2 ps.
- After detailed routing, trunk nets with more wire below their layers than
  half a micron for each pin lose their wires and are routed again, until
  none is left or eight rounds have passed.

The port budgets count from the mean clock arrival at the port registers, so
the port registers of each interface are kept close to that mean.

Power grid
----------

Rails run on M1 and M2, with vertical straps on M5 in the slices and the
spine. At the top, M8 and M9 straps 0.96 um wide repeat every 3.2 um for each
rail over the whole die, and join the M5 straps by via stacks through M6 and
M7. The M8 straps are centred midway between two reserved M6 tracks, so the
stacks' M6 and M7 pads keep off the reserved tracks: two cut rows in the
spine and three on the slices' strap pins. Supply enters on M9 at bump sites
50 um apart for each rail, and these are the sign-off sources, each given as
points on every M9 strap of the rail under its 16 um pad.

Static IR drop, with 1.5 mW per macro, is split so that the two levels add to
the 2.5% limit.

===== ===== ===========================================================
Level Share At 0.63 V
===== ===== ===========================================================
slice 0.5%  3.2 mV, fed over the slice's own M5 straps
top   2.0%  12.6 mV, from the bumps through M9 and M8 to the slice pins
===== ===== ===========================================================

Sign-off's analysis feeds each slice and each register file at its pins'
centres, so a slice's 62 mA reaches it through the stacks nearest the middle
of its M5 strap pins, and a register file's 10 mA (1.5 mW added to its
Liberty power) through the stacks over its own footprint. The first grid had
M8 straps 25.6 um apart and one-cut stacks (28 ohm each), and dropped 12.4%
at the close queue's register file. The stacks, not the straps, carried the
drop, which is why the first guesses at the M5 straps showed nothing.

The whole sign-off of run 13 measured 1.83% on VDD and 1.53% on VSS at the
top, worst at the close queue's register file, and 0.20% on each rail in the
slice.

Every stack takes its M6 track, and stacks under one M8 strap share one
track, so the spine, whose M6 carries the nets that cross it, keeps the
stacks of only one M8 strap in four of each rail, except over the register
files, where every strap keeps them. The spine's M5 straps stop 2 um short of
the slices' pin edges (a halo on the slices' grid), since the M8 straps
beside those edges would otherwise draw them onto the slices' pins.

Timing
------

Core clock
~~~~~~~~~~

The period is 1,176 ps. Less 35 ps of setup uncertainty this leaves 1,141 ps,
and the 5% late derate on every cell and net scales that to about 1,085 ps
of library delay for clock to output, logic, wire and setup at SS. The two
paths that were planned to decide it are the update loop and the lookup (the
240 ps read, a 48-bit compare, the way select and the index mux). Both are
reported at every stage of the slice's flow, with scan flops, clock gates,
OCV and uncertainty in from placement on (see Measured timing).

Port budgets
~~~~~~~~~~~~

Every port is registered inside the block. A budget is the time taken outside,
counted from the mean clock arrival at the block's port registers, and the
rest of the period is the block's.

========================= ============ ========== =========== ================
Interface                 Clock        Input (ps) Output (ps) Left inside (ps)
========================= ============ ========== =========== ================
``hdr_*``, ready included ``clk_core`` 530        530         646
``evt_*``, ready included ``clk_core`` 590        590         586
``pld_in``, ``pld_out``   ``clk_mac``  510        510         770
``dec_*``                 ``clk_core``            470         706
``ack_*``, ``cls_*``      ``clk_core`` 650        650         526
``reg_*``                 ``clk_reg``  5,000      5,000       5,000
``scan_*``, shift mode    its chain's  4,000      4,000       6,000
========================= ============ ========== =========== ================

The inside figure is before the setup uncertainty of the clock.

Slice ports
~~~~~~~~~~~

Every slice port is registered on both sides. The top's dispatch register
feeds the slice input register, the slice output register feeds the top's
merge registers, and the status, configuration and counter nets come from and go to
registers too. So each crossing of the slice edge is one register-to-register
path of one period, and we split it by where the wire is.

- The top takes 700 ps (60%) for its clock to output, up to about 300 um of
  buffered spine wire to the far slice and, on the outputs, the merge gates
  and setup.
- The slice keeps 476 ps, less the 35 ps of uncertainty, for one buffer and
  its pin-side register, at most about 55 um from the pin edge.
- The reset is split the other way. The top takes 550 ps from its
  synchronizer to the four slices, and the slice keeps 626 ps for its own
  reset tree.

The slice's constraints carry these figures as input and output delays from
the mean clock arrival. Its timing views are written one corner per session
from constraints without a driving cell, and flat timing across the hierarchy
checks the split.

Measured timing
~~~~~~~~~~~~~~~

The tables give worst setup and hold slack in ps at SS (hold at SS and FF)
from each stage's report (``build/LEVEL/STAGE/report.txt``). The update and
lookup columns are the worst paths through ``pds_ctx_update`` and
``pds_lookup``, and dispatch and hash those through ``pds_dispatch`` and
``pds_hdr_in``. Synthesis times ideal clocks with wires by fan-out, before
any buffering or repair. Placement adds scan flops, clock gates, derates and
uncertainty with ideal clocks, and the routing stages propagate the clocks on
global-route estimates and on extracted wires. Timing through the register
files rests on their typical-only views and is an estimate.

Run 13 gave these figures.

============== ======= ====== ====== =====
Slice stage    Worst   Update Lookup Hold
============== ======= ====== ====== =====
synthesis      -169.8  -34.0  26.8
placement      46.7    56.6   71.0
global route   19.9    19.9   36.0   10.7
detailed route 26.5    30.1   40.9   10.0
============== ======= ====== ====== =====

============== ======= ======== ===== =====
Top stage      Worst   Dispatch Hash  Hold
============== ======= ======== ===== =====
synthesis      -81.2   43.9     187.5
placement      98.6    205.3    179.2
global route   58.7    101.7    142.7 19.9
detailed route 70.9    111.4    177.2 13.3
hold ECO       70.9    111.4    177.2 14.5
============== ======= ======== ===== =====

- The slice's worst path at synthesis runs from the ``cnt_sel`` port to the
  counter registers, and the top's from ``ack_ready`` to the acknowledgment
  queue's read pointer, both before any buffering. The synthesis estimate,
  which times the wide nets with the buffers that layout adds, leaves the
  slice 2 ps and the top 24 ps.
- After routing the slice's update column is the loop itself, from the read
  register to the update register (24 levels). The slice's worst path runs
  from ``cnt_sel`` to the counter registers, whose clock comes through a
  clock gate with its own buffer and so arrives early.
- The top's worst path after routing runs from ``cls_ready`` into the close
  queue's register file, and rests on the register file's typical view.
- The routed slice has no router or antenna violation, and neither has the
  routed top.

Flat timing through the hierarchy (the project's check, on the routed top
with the routed slices and each level's extracted parasitics, from the same
databases as the tables, run 13) passes at SS and FF. Its worst setup slack
is 30.1 ps at SS, on ``clk_core`` at a slice's update register, and its worst
hold slack 10.0 ps at FF, on ``clk_core`` at a slice's stash register (scan
input). Flat ``clk_core`` skew over all 27,535 register and register-file
clock pins is 60.9 ps at SS and 40.1 ps at FF.

Bitmap window
-------------

``BITMAP_WINDOW`` (W) is 64 or 128. It sets the unordered window, the bitmap
macros' width in use (W/2 of each half) and most of the update loop's width,
and it costs no throughput. The selective field of an acknowledgment stays 32
bits, so its base goes up to W/8 - 4 (12 for 128, 4 for 64).

W was to be set to whichever of 64 and 128 brings a slice nearest 22,000
cells at synthesis. The slice's synthesis gives 22,390 cells at 128, and
19,321 at 64 (the same synthesis run with the package's value set to 64).
W stays at 128, 390 cells above the estimate against 2,679 below it.

The measured size is larger than planned. The context rules of the second
review (retention, reopening in place and the two kinds of reclaim, with the
reserve of free indices) and the close-request rule added about 2,350 cells
to each slice, which holds 24,747 cells at synthesis (runs 09 to 13), and
all levels hold 114,123 cells (four slices and 15,135 at the top) against
the planned 103,000. W stays at 128, the planned window: 64 would cut the
unordered window to meet a cell count.

What the models check
---------------------

The protocol and the slice pipeline were model-checked in Murphi before the
slice RTL, and a Python reference model gives every outcome at the ports, one
event at a time, for the benches. ``make model`` runs the Murphi models
outside CI, and ``make model-mutant`` runs their deliberate faults, each of
which must give a counterexample.

The message-level model takes one source key against one slice. The source
sends up to two connections on the key through a fabric that loses,
duplicates and reorders packets and acknowledgments within a bounded number
in flight, and a closed context is either reopened in place or reclaimed
once its retention has run out. It checks that a connection gets exactly one
context, that the cumulative PSN and bitmap equal a sequential reference,
that every PSN is delivered at most once and a complete connection exactly
once, that no acknowledgment covers a PSN not accepted, and that the last
connection can always finish. It leaves out a second key, PSN wrap, the
width of the selective field, time itself and back-pressure inside the block
(no record is dropped there, so only fabric loss is modeled).

The pipeline model runs the slice cycle by cycle from the input register to
the second delayed copy of the update register, with both hash ways, the
stash, the free list, the closed bits with their two-bit ages, the reclaim
candidates, slot refusals, the reserve and the state rows. A retention tick
may come at any edge. Each event is also handed to a sequential reference
with tables of its own, which takes the slice's choice of each reclaim and
checks that the rules allow it. The decision and new state row must equal
the reference's at the update register, the tables must be equal whenever
the pipeline is empty, a key never has two contexts, no reclaim takes a
retained or open context, and one reclaim at most is in flight. It leaves
out acknowledgments, close records, the coalescing count, the stages after
edge 8, initialization, reset and the top's 8-cycle bound for the empty
cycle.

Deadlock is checked as a progress property: from every state, a state can be
reached in which the connection has finished, or the pipeline is empty and no
reclaim is owed, and a key refused while a closed context could serve it can
get a context on a later retry. The 19 runs of ``make model``, with a
twentieth that is now a fault of the source rules, took 28 minutes on 4
threads with compilation and pass, and ``make model-mutant`` caught all 19
faults, each with an error. The runs, their sizes and the faults are
listed in "Murphi models of the receive protocol and the slice pipeline"
(``model/murphi``).

The models forced these decisions, which the sections above carry.

- Two open packets of one key up to five events apart meet in the pending
  compares, including the insert that is written at the edge of the later
  read. Without the delayed copy in forwarding the model fails at a distance
  of 3, and without that last compare at 5.
- A creation starts from a fresh row and takes nothing from forwarding.
- A retired context keeps its key and hash slot, so a duplicate open packet
  finds it at every distance. A variant whose retirement deletes the hash
  entry fails on the first late open packet.
- A lookup counts a pending reclaim of its own key as a miss, and a slot
  whose newest pending operation is a reclaim as empty. Without the miss, a
  reopen one cycle after the reclaim hits the freed context.
- A close request retires the context at once, and every later header of the
  connection, whatever its PSN and flags, gets ``DROP_DUP`` and a ``FINAL``
  acknowledgment. The source takes a ``FINAL`` acknowledgment below its close
  PSN as the end of the connection.
- A reclaim is safe only after the source has finished and no packet of the
  connection is left in the fabric (see Free list, closed list and reclaim).
- The source must keep its unacknowledged PSNs within W. With one more,
  unordered mode gives ``DROP_WINDOW`` on packets that the source counts as in
  flight.
- An open packet with an offset creates the context with C at the start PSN
  less 1 even when it is itself dropped (``DROP_ORDER`` or ``DROP_WINDOW``),
  since every packet sent before the first acknowledgment carries the open
  flag and any of them can arrive first.
- A close request on a context whose C has not moved since its start takes
  C + 1 as the close PSN for reopening, since otherwise the connection's own
  late first packet reopens it (interface, Header processing, rule 2). The
  state row carries a bit for it.
- A source leaves one PSN unused between two connections on an identifier,
  since a close request on the new connection before its first PSN arrives
  otherwise gives a ``FINAL`` at the old connection's last PSN, which the
  source cannot tell from a late one.
- A find restarts a closed context's retention, and a reclaim is judged again
  at its lookup against the closed bit, the age and the four lookups ahead.

The pipeline model now follows the RTL's free list register by register,
with the reclaim candidates, slot refusals and the reserve, in place of the
earlier count of reclaim requests at the lookup stage.

Each early counterexample became a test case in ``tests/cases/`` that the
bench runs (``test=cases``): the open pair at distance 3, a duplicate open
five cycles after an open and close, a reopen right after a reclaim, the
reclaim visibility rule of the first models, a close request followed by late
packets, a late packet after a reclaim, and a sender beyond the window. The
early close request is a directed case of ``test=reclaim`` (case reuse).

Release 1.1 ECO
---------------

Release 1.1 changes the reserve's choice after a dropped reclaim (Free list,
closed contexts and reclaim) on release 1.0's routed layouts, as a block
owner makes a late fix. Release 1.0's sources stay as they are and still
build its databases. The change is ``eco/release_1.1.patch``, which make
applies to a copy of the sources in ``build/eco/src`` with the RTL, the
testbench, the reference model and the Murphi models. The slice's ports,
pins and outline, and the whole top, stay as released.

The ECO reaches the routed slice in four steps:

- The patched RTL is synthesized with release 1.0's script, constraints and
  libraries. It has 24,928 cells against 1.0's 24,747, with one more flop.
- ``flow/util/eco_patch.py`` takes the gate-level difference. It simulates
  the new netlist and 1.0's routed netlist over 512 random states, with the
  registers paired by name, and compares the function at every register
  input, clock-gate enable, register-file input and output port. Eight
  register inputs differ (``reserve_any`` and ``reserve_index``). Their
  cones are copied from the new netlist down to nets that the routed one
  already has with the same function, a standing net that feeds three or
  more new cells feeds them through one new buffer, and the routed gates
  that then drive nothing are removed. Sign-off's equivalence check proves
  the result against the new synthesis.
- ``flow/eco_edit.tcl`` edits the routed database: it removes 202 cells,
  adds 454 and reconnects the eight register inputs. The new register
  becomes a scan flop on the clock leaf of the nearest free-list register,
  and goes into that register's chain just ahead of it. New cells start at
  the centre of their connections and are spread by incremental placement
  over the free sites, with every standing cell locked, since the trees of
  the new cone otherwise fall together into one crowded spot, where the
  first try left over 5,000 router violations. Fillers clear of the new
  cells stand again under their own names.
- ``flow/eco_route.tcl`` repairs and routes. Only the touched nets lose
  their wires and are routed again. Repair works with every standing cell
  left untouched first, then lets standing cells on paths that still miss
  change threshold voltage in their own footprint, and never removes a
  buffer. Hold is repaired only where it misses. ``flow/finish.tcl`` then
  fills, checks and extracts, as in release 1.0.

The slice's LEF abstract keeps 1.0's outline, pins and obstructions on M1 to
M5 (``scripts/check_abstract.py``). Only the threshold-voltage implant
shapes that it lists over the cells differ, since the cells under them
changed. The top's database, DEF and netlist are release 1.0's, and its GDS
takes the new slice layout.

1 GHz speed grade
-----------------

The 1 GHz grade is the same design at a shorter core clock: release 1.1's
RTL, ports, registers and cycle behaviour, in release 1.1's outlines, pins
and pin order at both levels. One header per cycle is then 1,000 Mpps
without contention, so an 800 Gb/s port keeps line rate down to 80-byte
packets (100 bytes with preamble and gap, 800 bits a packet), against about
98 bytes at 850 MHz. Send-side events and dispatch bubbles take header
cycles as before.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

``clk_core`` runs at 1,000 ps in functional mode. ``clk_mac``, ``clk_reg``
and shift mode are as in release 1.1, and so are the uncertainties (35, 38
and 300 ps for setup, 8 ps for hold), the 5% OCV and the 10% derate on the
register files' views. The one-period bounds on the reset inputs and the
register-port crossing become 1,000 ps.

The outside keeps the share of the period that it has at 850 MHz, so every
core-clock budget scales with the period. The payload bus and the register
port keep theirs, since their clocks do not change.

========================= ========== ====== ======== ================
Interface                 850 MHz    Share  1 GHz    Left inside (ps)
========================= ========== ====== ======== ================
``hdr_*``                 530        45.1%  451      549
``evt_*``                 590        50.2%  502      498
``dec_*``                 470        40.0%  400      600
``ack_*``, ``cls_*``      650        55.3%  553      447
``pld_*``                 510               510      770
``reg_*``                 5,000             5,000    5,000
========================= ========== ====== ======== ================

The slice ports keep the 60/40 split of the period: the top takes 600 ps
and the slice keeps 400 ps, and for the reset the top takes 468 ps and the
slice 532 ps. Shift mode keeps release 1.1's budgets at both levels.

What sets the clock
~~~~~~~~~~~~~~~~~~~

A path between two core registers loses the whole 176 ps at 1.0 ns, and a
port path only the inside share that its budget removes. Release 1.1's
routed databases, timed at 1.0 ns with the grade's constraints (run 18),
miss by 145.3 ps in the slice, with 498 failing endpoints:

=================== =========== ========== ============
Class               Release 1.1 Failing    Grade worst
                    worst       endpoints  (run 21)
=================== =========== ========== ============
update loop         -145.3      206        +28.0
counters, ack build -144.2      37         +20.6
lookup              -135.1      10         above +30
free list           -118.7      79         above +30
slice ports         -55.5       166        +14.6
dispatch (top)      -64.5       3          above +30
event input (top)   -39.8       9          above +30
ready inputs (top)  -10.6       2          +16.4
=================== =========== ========== ============

Threshold-voltage swaps on release 1.1's netlist left the update loop 32
ps short even with its whole worst path in SLVT, so the grade is
synthesized afresh at 1.0 ns, where synthesis maps every class for the
shorter clock. The routed grade then has no failing endpoint, and no RTL
change was needed. The slice's worst paths are now its ports (``cnt_sel``
into the counters, +15.2 ps), and the top's a slice chain's scan output at
its 300 ps budget (+10.3 ps, flat), the close queue's pointer into the
register read data (+15.6 ps) and the ready inputs into the queue macros'
read enables; ``make classes-1ghz`` lists them by class.

Threshold voltage, area and layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis and repair choose the threshold voltage by slack, with flops
kept RVT as in release 1.1. The routed slice has 5.2% SLVT cells (release
1.1: 1.3%) and the top's own cells 7.9% (2.8%), well inside the 35% cap.

The slice's core width is fixed at release 1.1's 176.04 um rather than
derived from the synthesized area, and the height, macro places, pins and
the top's outline follow from it as in release 1.1. The slice has 25,159
cells at synthesis (release 1.1: 24,928) and reaches 53.1% utilization
routed, within half a point of the 53% target. Synthesis at its high effort
met the clock in 84 um2 less area, but left the slice at 52.3%, and was not
taken. The lowest M4 track along the slice's pin edge is kept clear, so
that no via of another net lands on M5 level with a pin stub, where the
top's via onto the pin would break the spacing.

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock. At SS on the workload the slice takes
46.6 mW (release 1.1: 39.7 mW) and the block 221.1 mW (189.5 mW), with each
register file taken at 1.77 mW (1.5 mW at 850 MHz, scaled by the access
rate). The static IR drop is split afresh from release 1.1's measured drops
scaled by power: 0.3% in each slice and 2.2% at the top, 2.5% a rail in
all. The slice measures 0.23% and the top 2.13% on VDD and 1.79% on VSS, worst
at the close queue's register file as before, with the same bump
sites and M9 straps as release 1.1.

Spare cells
-----------

Release 2.1 is the 1 GHz grade with spare cells designed in at both levels,
so that a late logic fix changes metal and via masks only, with every
transistor where it stood. Its RTL, function, cycle behaviour, outlines,
pins, pin order, constraints and limits are release 2.0's. Releases 1.0,
1.1 and 2.0 have no spares, and their next logic fix needs a new base.

The group
~~~~~~~~~

Every spare stands in a group of 20 RVT cells, the same at both levels, in
two rows (2.3 um2 of cells):

=========================== ===== ================================================
Cells                       Count Use in a fix
=========================== ===== ================================================
``SDFHx1`` scan flop        2     a new register, which metal can stitch into a
                                  chain
``NAND2x1``, ``NOR2x1``     3, 3  any function, with the inverters
``INVx2``                   2     polarity, a small drive
``AOI22x1``, ``OAI22x1``    1, 1  a two-way select, or a set or clear term, in
                                  one cell
``XOR2x1``                  1     a compare or a parity bit
``BUFx4f``                  1     the drive for a long new net
``HB4xp67``, ``HB2xp67``    1, 1  hold on a new short path: a used spare flop, a
                                  restitched chain or a register-file input
``TIEHIx1``, ``TIELOx1``    2, 2  the group's own tie, and constants for a fix
=========================== ===== ================================================

The hold buffers are there because a fix by metal cannot add the cells
that the base's hold repair uses. At FF a spare flop's clock to output is
about 35 ps against hold needs of 20 to 25 ps at the flops and about 50 ps
at the register files, with 8 ps of uncertainty, and the inverters and the
buffer alone give about 30 ps.

Every spare input, the flops' D, SI and SE included, is tied to the
group's first ``TIELOx1``, and every output is left open. The combinational
spares and the ties are dont_touch, so no repair, resizing or buffer
removal takes them out; the flops are kept by name, since the tree builder
stops at a dont_touch flop. A spare flop holds 0 from its first clock edge
and is on no chain. Spares are named ``spare_<level>_<group>_<cell>_<n>``,
with ``s`` for the slice and ``t`` for the top, and the group by its grid
row and column, for example ``spare_s_r1c1_nand2_1``.

Ties and clocking
~~~~~~~~~~~~~~~~~

Spare flops run on an ungated, uninverted branch of the clock of the logic
around them, so that a fix that uses one leaves the tree's cells as they
are. In the slice both flops of a group are sinks of the ``clk_core``
tree. At the top the spine's registers stand near its middle, and spare
flops built into the tree along its whole length shortened it by 50 ps at
SS against the slices' pins. Their clock pins therefore join the tree once
it is built: each group's flops of one clock get a ``BUFx4`` of their own at
the group, fed from a net of the tree chosen so that their arrival comes
near the registers' mean. In the groups within reach of the register
port's registers, the second flop runs on ``clk_reg``.

Count, spread and reach
~~~~~~~~~~~~~~~~~~~~~~~

Groups stand on a regular grid over the standard-cell area, fixed, each at
the nearest place free of macros and blockages. The reach of a level is
the largest Manhattan distance from a standard cell's centre to the nearest
group's centre.

===== ================================================ ====== ====== ======= ====== ========
Level Grid                                             Groups Cells  Area    Reach  Limit
                                                                     (um2)   (um)   (um)
===== ================================================ ====== ====== ======= ====== ========
slice a row of eight under the macro pairs, two rows   16     320    36.9    26.4   30
      in each of the four channels beside them
top   two rows of eleven along the spine, one group in 25     500    57.6    38.8   40
      each channel's far half, one between the
      acknowledgment and close queues
===== ================================================ ====== ====== ======= ====== ========

At the top, two rows of ten and the two channel groups left the channel
mouths and the gap between the queue macros about 40.4 um from a group, so
each row has eleven groups and one more stands between the queues. Groups
keep 10 um and more from the register files' pin edges, where the input
logic of the register files stands.

Beside the slice's 25,159 synthesized cells (30,723 standard cells routed)
stand 320 spares, and beside the top's 15,437 (26,655 routed) 500. The
design's cell counts are given without spares, and the spares beside them:
1,780 spares in all, with the four slices.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The slice's outline is fixed, and its utilization stays at the 53% target
within half a point with the spares counted as cells, since they take the
rows. Sixteen groups add 0.31 points to release 2.0's 53.1%, which leaves
less room below 53.5% than one build's spread. Before the spares go in, the
placement stage therefore downsizes the function's cells that have 300 ps of
setup slack or more, and gives back their size to those left on a path with
less than 100 ps. The routed slice then stands at 53.3% with spares and
53.00% without them, against 53.1% for release 2.0, and without spares
at least 52.5% is required, so that no figure rests on them. The top has no
utilization target.

A metal-only fix
~~~~~~~~~~~~~~~~

A fix takes the nearest group's cells: it disconnects their inputs from the
group's tie, connects them between standing nets, and routes again only the
nets whose connections changed, with no repair, threshold-voltage swap,
filler removal or new cell. The readiness trial (run 23) did this on a copy
of the routed slice: group r1c1's NAND2 and inverter put into one register's
data input as the data AND 1, five nets routed again on M2 to M4 and V1 to
V3, and no cell added, moved or resized. The edited endpoint went from
+246.4 to +203.7 ps of setup at SS and from +36.6 to +55.5 ps of hold at
FF, so no hold buffer was needed. ``flow/spare_trial_edit.tcl`` and
``flow/spare_trial_route.tcl`` are the starting point of such a fix.

Release 2.2
-----------

Release 2.2 is release 2.1 with two repairs of the RTL, laid out afresh with
release 2.1's flow, spares, constraints and limits, in release 1.1's
outlines, pins and pin order.

- The register port judges the core reset on ``clk_reg`` and holds its
  request to the core until it takes an acknowledge (Resets). An access is
  therefore either acknowledged before a core reset and not started again,
  or served after it, and ``reg_ack`` never rises while ``rst_core_n`` is
  low.
- A write to ``RETAIN`` restarts every context's age through the tick and
  off pins (Free list, closed contexts and reclaim), so the bounds of the
  interface's section Reclaim hold for the new retention time from the
  write on. The slice's ports do not change.

Restarting the ages changes the clear term of all 256 age flops of a slice,
which is more than its 320 spare cells can carry, so the release is a new
layout rather than a metal fix. Five settings of its own
(``flow/settings/1ghz_repair``) keep it within the limits that release 2.1
met:

- Each spare clock buffer stands by the driver of the tree net it takes
  and drives the wire to its group, so that the net's own registers see one
  more pin and no long wire. A group more than 30 um from its buffer gets a
  second buffer halfway along the wire once the tree is evened out, which
  keeps its clock slew within 60 ps at TT.
- The slice's hold repair on global routes mends only the ends under its
  10 ps margin. The padding of ends that already met it took 0.6% of the
  cell area, which with the repairs' own cells put the slice above 53.5%.
- The slice's nets from its ports to their buffers are held after
  buffering, so that no repair hangs logic on a port.
- The top balances the slices' registers to the mean of its own, with no
  allowance. Flat timing counts the port budgets from the mean over all
  registers, most of them in the slices, so an allowance moves that
  reference away from the top alone's and the input paths into the
  register files read up to 19 ps worse flat than at the top alone.
- The top's ECO gives an input path with less than 12 ps of hold a slower
  threshold voltage, cell by cell from its endpoint, while 10 ps of setup
  stays, for the hold that flat timing reads worse on those paths. One
  cell of the layout of record took it.
