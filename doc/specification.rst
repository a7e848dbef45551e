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
Size (estimate)             about 22,000 cells a slice, 15,000 at the top, 27 macros
Routed database             no signal wire on a reserved track, no padding violation,
                            trunk clock wire on its layers
=========================== =============================================================

The port budgets are in the section on timing.

Slice choice and hashing
------------------------

The top hashes the key with a fixed H3 hash of 16 bits, each bit the parity of
the key under one mask (the masks are listed in the interface, section Slice
choice and hash). Bits [1:0] choose the slice, bits [8:2] the set of hash way
0 and bits [15:9] the set of way 1. The hash is computed between the port
register and the dispatch register, and the two set indices travel to the
slice with the key (``in_set0``, ``in_set1``), so the slice computes no hash.
The three fields come from independent mask columns, so the keys of one slice
spread over all 128 sets of each way.

A hash row holds one entry (key 48, context index 7, valid 1, so 56 of its 64
bits), which gives every key exactly two slots. Beside the two ways each slice
has a stash of 32 entries in flops, searched in the same cycle. A new key is
inserted into way 0 if its slot there is empty, else into way 1, else into the
lowest free stash entry.

The refusal rate of new keys comes from the reference model's churn study of
one slice, which keeps a number of contexts live, closes one at random for
each new key, and reclaims as the slice does. Closed contexts keep their
slots until an index is needed, so the table holds about 127 keys whatever
the number of live contexts, and the rate hardly depends on that number.

============= ========= ============================ ============================
Live contexts Keys held Refused per 10,000, stash 32 Refused per 10,000, no stash
============= ========= ============================ ============================
64            127.0     1.42 (1.23 to 1.61)          2,400 (2,385 to 2,414)
96            127.0     1.31 (1.14 to 1.49)          2,405 (2,392 to 2,418)
120           127.0     1.36 (1.16 to 1.57)          2,399 (2,388 to 2,411)
128           127.0     1.37 (1.18 to 1.56)          2,397 (2,385 to 2,410)
============= ========= ============================ ============================

Keys held counts the keys in the ways and stash, open and closed, when the
new key is tried. The ranges are 95% intervals over the trials. The figures
were made by ``python3 model/hash_study.py`` (seed 1, 32 trials a cell, each
counting 150,000 new keys with the stash or 15,000 without, after 2,000
warm-up keys), in 31 s on four workers. With the stash about 1.4 in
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

==== ===== ================================================= ====================================
Edge Level Register                                          Unit
==== ===== ================================================= ====================================
0    top   header (or event) port register                   ``pds_hdr_in``, ``pds_evt_in``
1    top   hash and dispatch register, drives ``in_*``       ``pds_dispatch``
2    slice input register                                    ``pds_slice_in``
3    slice both hash macros capture the read address         ``pds_lookup``
4    slice lookup register: hit, way, index, allocation      ``pds_lookup``, ``pds_free_list``
5    slice state and bitmap macros capture the read address  ``pds_ctx_update``
6    slice read register                                     ``pds_ctx_update``
7    slice update register: decision, new state and bitmap   ``pds_ctx_update``
8    slice state, bitmap and hash macros written,            ``pds_ack_build``
           acknowledgment build register
9    slice output register (``dec_*``, ``ack_*``, ``cls_*``) ``pds_slice_out``
10   top   decision merge register, records into the         ``pds_dec_merge``, ``pds_ack_merge``
           merge buffers
11   top   decision output register at the east edge         ``pds_dec_merge``
==== ===== ================================================= ====================================

The decision is at the port 11 cycles after acceptance, against the bound of
14. The three spare cycles are kept for timing repair and are not spent on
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
a read and a write of one address at one edge return the old data. The update
stage therefore selects, newest first and by context index, among the update
register (event k as seen by k+1), two delayed copies of it (k as seen by k+2
and k+3) and the read register. Event k+4 reads after the write. Reclaims take
part like events, with an invalid row as their new state.

**First packets.** An allocation is decided at edge 4 (the lookup register),
and the hash row and stash entry are written at edge 8. Events k+1 to k+5
capture their hash read addresses at edges 4 to 8 and read the old rows.
Each therefore compares its key, and its way and set, with the inserts and
reclaims of the five events ahead of it.

- A pending insert of the same key is a hit on the new context, so two open
  packets with one key get one context.
- A pending insert into one of its slots, or into a stash entry, makes that
  place taken, so two new keys never take one place.
- A pending reclaim empties its place and removes the hit of its key.

The free list is kept in flops and updated at the lookup edge, so the next
lookup already sees an index taken or freed.

**Retirement in flight.** A retirement is decided in the update stage and
marks the state row closed. An event behind it on the same context sees the
closed state through the forwarding above and is handled as a late duplicate
(``DROP_DUP`` and a ``FINAL`` acknowledgment). The closed context keeps its
hash entry, so later lookups still hit it.

Update loop
-----------

The update register feeding itself through the forwarding select is the only
single-cycle loop of the block and its critical path. It can be retimed but
never pipelined, because event k+1 needs event k's result in the next cycle.
We keep the loop short as follows.

- The bitmap is a ring of ``BITMAP_WINDOW`` (W) bits indexed by PSN modulo W.
  Bit positions are absolute, so setting a bit, finding the end of a run and
  clearing passed bits need no shifter.
- The offset of the incoming PSN against each older candidate (the read data
  and the two delayed copies) is computed in the read stage. For the newest
  candidate (event k, as seen by k+1) the new cumulative PSN is not known
  then, but it is either k's old one or ``psn(k) - 1 + run(k)``. The offset
  against the second form is ``psn(k+1) - psn(k) - run(k)``, and the PSN
  difference comes from the pipeline registers. Every possible old value of
  k is one of k+1's older candidates, so its offset is ready too. The loop only subtracts the run length (at most W) and
  checks the window on the low bits, with a precomputed flag for offsets far
  outside it.
- When d = 0 the run of received PSNs starts at ``psn mod W``, which is known
  before the loop. The find-first-zero over the ring starts from a mask of that
  position, and the passed bits are cleared by a mask between the same start
  and the end of the run.
- The new cumulative PSN is ``psn - 1 + run``, with ``psn - 1`` precomputed,
  so the loop adds a number of at most eight bits.

What stays in the loop is the candidate select, the bit set, the find-first-zero,
the clear of the passed bits and the cumulative add, about 24 gate levels.
At SS an RVT NAND2 or AOI22 takes 40 to 56 ps and an SLVT one 24 to 35 ps. In
RVT the loop would need 960 to 1,344 ps against the 1,085 ps available (see
Timing), in SLVT 576 to 840 ps. The loop is therefore built in SLVT, within the
35% cap. It is measured at the first synthesis and again after the first
placement with scan flops, clock gates, OCV and uncertainty in.

Lookup path
-----------

The input register drives both hash macros' read addresses, which they
capture at edge 3. The stash compares (32 entries of 48 bits, from flops) and
the compares against pending inserts and reclaims run beside the macro read.
In the lookup stage the ways' data arrive 240 ps after the clock (derated),
are compared with the key, and are merged with the stash and pending results
into hit, way, context index and, for a miss with the open flag, the
allocation (place and lowest free index). The lookup register feeds
the state and bitmap read addresses directly, so the stage from edge 4 to
edge 5 holds only wire and the macro setup of 50 ps.

The lookup stage is the second path that sets the clock: the 240 ps read, a
48-bit compare, the way select and the index mux. If it misses by more than 5%
of the period after the first placement, it takes one of the spare cycles.
The decision then comes at edge 12 and the first-packet forwarding covers
events k+1 to k+6. The update loop cannot take a spare cycle, so it is
shortened in the RTL instead.

Free list, closed list and reclaim
----------------------------------

``pds_free_list`` keeps the free indices as a 128-bit vector and gives the
lowest free one at the lookup edge. It keeps the closed indices in retirement
order, and for each index its place in the table (way and set, or stash entry),
because later lookups compare against a reclaim's place in the lookup stage,
before any state could be read.

An open packet that finds no free index while closed contexts exist gets
``TABLE_FULL`` and asks for one reclaim, whatever its slots. ``reclaim_req``
is high while any reclaim is owed. In a cycle in which the slice receives no
event, it reclaims the context that is then oldest closed, or does nothing if
none is. The index is freed at the reclaim's lookup edge, and the hash row or
stash entry is emptied and the state row made invalid at its write edge, with
the forwarding above. A ``TABLE_FULL`` with a free index and full slots frees
nothing.

For one refusal the timing is as follows. The refusal is known at edge 4 of
the refused header and ``reclaim_req`` is high from edge 5. The top holds
``in_valid`` low for the slice in some cycle within 8 cycles of that (see
Dispatch), so the reclaim takes the slot of input edge 14 at the latest. A
header accepted at edge 13 or later enters the slice after the reclaim and
sees the index free. The interface promises 24 cycles, which covers this with
margin.

A reclaim forgets the context. A late duplicate of its open packet that
arrives after the reclaim finds no context and, with its open flag, creates a
new one like any new key. A connection is therefore safe only if its closed
context outlives every packet of it still in the fabric. The block gives no
time bound for this. It reclaims only when no index is free, and oldest
first, so the margin is the time in which the slice's other contexts are
created and closed. The message-level model states the same assumption.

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

The state row holds these fields:

================ ====
Field            Bits
================ ====
valid            1
closed           1
mode             2
cumulative PSN   32
close PSN        32
close PSN held   1
coalescing count 8
source key       48
spare            3
================ ====

The source key is kept so that any event, a send event or a late duplicate,
can build its acknowledgment from the state row alone. At creation the
update stage ignores the bitmap row it read and writes an empty ring with
the new bit, so the bitmap needs no initialization.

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
from its output register at edge 9, with no back-pressure. Since one header
and one send event are dispatched a cycle at most, the four slices together
emit at most two records of each kind a cycle.

``pds_ack_merge`` takes them into one merge buffer of 16 records, up to two a
cycle with the lower slice first, and moves the oldest into the queue each
cycle. This keeps the order that the interface states (the order in which the
events passed the update stage, lower slice first within a cycle).
``pds_ack_queue`` holds 128 records in the two 128x64 macros, written and read
together. The close path is built the same way, with a merge buffer of 16
records into ``pds_close_queue`` (64 entries). A close record moves into its
queue no earlier than the acknowledgment that came with it, so the final
acknowledgment of a context is always queued first.

No record is ever lost, because the top reserves space before it accepts
anything that could produce one. ``hdr_ready`` and ``evt_ready`` are
registers, and they are low in the next cycle when either rule below holds.

- **Queue space.** The free entries of a queue are fewer than the records in
  its merge buffer plus 24. A record reaches the merge buffer 10 edges after
  its header or event was accepted, and ready is decided one edge ahead, so
  records from 11 acceptance edges can be on their way, two from each edge
  (22). The two send events that can wait in dispatch add 2.
- **Merge buffer space.** A merge buffer holds more than 4 records. In each of
  those 11 cycles at most two records arrive and one leaves, so a buffer grows
  by at most 11 after the readies fall. The close buffer can lag its
  acknowledgment by one more cycle, and 4 + 11 + 1 fits in 16.

With ``ack_ready`` and ``cls_ready`` high the queues drain one record a cycle,
so the first rule never holds, and the readies fall for this reason only when
the slices produce, since a merge buffer was last empty, more than four
records more than the cycles that have passed. Headers alone produce at most
one record a cycle, so a merge buffer grows only while send events add records
in the same cycles. The cases of the design review (a six-packet connection at
coalescing 1, and ``ack_ready`` held low across a retirement) are covered by
the first rule.

Dispatch
--------

``pds_dispatch`` gives each slice at most one event a cycle through its input
bus.

- A header goes to its slice in the cycle after acceptance.
- At most one send event goes a cycle. It is the oldest waiting event whose
  slice takes no header that cycle, else the incoming one if its slice is
  free.
  Events that cannot go wait in a skid of two entries, and ``evt_ready`` is
  low while the skid is full. Events of one slice keep their order.
- A slice with ``reclaim_req`` high uses any cycle in which it receives no
  event for a reclaim.
- A send event or a reclaim that has waited 8 cycles takes the slice's slot.
  The top lowers ``hdr_ready`` for one cycle, a cycle ahead since ready is a
  register, and the dispatch cycle after it carries no header. A slice's
  pending requests (up to two events and one reclaim) are served oldest first,
  one a cycle, and ``hdr_ready`` is lowered early enough that none waits more
  than 8 cycles.

We state the bound as follows. A send event enters its slice at most 8 cycles
later than it would without contention, so it is processed after every header
accepted with or before it and before every header accepted more than 8
cycles after it. A reclaim gets its cycle within 8 cycles of ``reclaim_req``.

The cost in headers is one cycle for each request that reaches the bound. An
event waits only while headers go to its slice in consecutive cycles, so with
keys spread by the hash it reaches 8 cycles with a probability of 4^-8 (about
1 in 65,000). In the worst case, with every header and every event for one
slice, two events are served in every ten cycles and eight headers are
accepted, 680 Mpps, still above the port's 676 Mpps. Each reclaim costs at
most one more header cycle.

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

The only crossing is the register port. ``pds_reg_port`` (``clk_reg``)
passes the request into ``clk_core`` through a two-flop synchronizer
(``pds_sync``). The requester holds direction, address and write data stable
from before the request rises, so they go from their ports straight to
capture registers on ``clk_core``, which the synchronized request enables.
``pds_regs`` performs the access, holds the read data, and raises an
acknowledge that returns through another ``pds_sync``. The held words cross
without synchronizers, since they are stable for at least two cycles of the
receiving clock before the synchronized request or acknowledge uses them.

In the constraints every path between the two clocks is bounded by one core
period (1,176 ps) without clock latency and has no hold check. The held words
from the ports are bounded by their port budget plus one core period
(6,176 ps), and the reset inputs by one core period.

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
while the clock runs. The payload stages have no reset.

- ``rst_core_n`` alone clears the slices, dispatch, merges, queue pointers,
  counters and configuration. The slices take the top's synchronized reset
  (the top has 550 ps to bring it to their pins). After release
  ``pds_slice_init`` writes every hash and state row invalid, one address a
  cycle in 128 cycles, and fills the free list. ``hdr_ready`` and
  ``evt_ready`` stay low until all four slices report ``init_done``.
- ``rst_reg_n`` alone resets the ``clk_reg`` side of the register port. Its
  request flop falls. A request that has already reached the core is
  completed there once, and its acknowledge is dropped when it returns. After
  release the port raises no new request until the returning acknowledge is
  low.

The outcomes at the ports, including a register access during initialization
and a request in the first cycle after a reset, are given in the interface,
section Resets.

Scan
----

Every flop outside the reset synchronizers is an RVT scan flop of the SDFH
family. SDFHx1 has only an
inverted output, so a chain inverts at some stages, and the shift simulation
allows for it. Chains stay within one clock and hold at most about 400 flops
each. They are stitched by location after the first global placement. The
reset synchronizers are off the chains, and no chain ends on the first stage
of a ``pds_sync``.

The chain counts are set in the package (``SLICE_SCAN_CHAINS`` and the top's
counts for each clock) and give the width N of ``scan_in`` and ``scan_out``.
The slices' chains come first in the top's numbering, then the top's
``clk_core``, ``clk_mac`` and ``clk_reg`` chains. Scan ports sit on the south
edge of the top and among the spine-facing pins of each slice. In shift mode
they are timed with 4 ns each way, and in functional mode with 300 ps, since
the last flop of a chain drives its port in both modes.

The counts below are measured at the first synthesis with scan.

============= ============ ============ ============ =============
Level         Clock        Flops        Chains       Longest chain
============= ============ ============ ============ =============
``pds_slice`` ``clk_core`` to be filled to be filled to be filled
``pds``       ``clk_core`` to be filled to be filled to be filled
``pds``       ``clk_mac``  to be filled to be filled to be filled
``pds``       ``clk_reg``  to be filled to be filled to be filled
============= ============ ============ ============ =============

Floorplan
---------

The floorplan follows the data flow west to east. It is drawn by the flow from
the measured area of each synthesis with the construction below, and the
figures here are the estimate it starts from.

Slice
~~~~~

The slice core is sized for 53% utilization on the routed database, counting
standard cells (taps included) and macros over the core. Scan, the clock tree,
hold buffers and repair add 8 to 24% to the synthesized cell area, so the
outline is set from routed area, not from the netlist.

- 22,000 cells at about 0.11 um2 take 2,420 um2, or 2,783 um2 grown by 15%.
- The six macros take 1,685 um2.
- The core is then (2,783 + 1,685) / 0.53 = 8,430 um2.

A slice of w x h um gives a die of 2w + 24 by 2h + 97 um (6 um margins, the
12 um channel and an 85 um spine). At 1.6:1 and wh = 8,430 um2 this is a
slice of about 153 x 55 um. The flow holds the slice height at 54 um and puts any change of
area into width. The die keeps 1.6:1, so the extra height goes to the spine,
which only gains tracks.

The six macros stand upright along the outer long edge in back-to-back pairs
(R0 then MY), in pipeline order from west to east (hash, state, bitmap), so
each pin edge faces rows at least 14 um wide. All signal pins sit on the
spine-facing edge on M5, with the clock pin at its middle, grouped in the
order the spine needs them. Signals and supplies stay on M1 to M5.

Top
~~~

The die is about 330 x 207 um (1.6:1). The slices sit at the four corners,
6 um from the die edges, with a 12 um vertical channel between the west and
east slices. The north slices are placed R0 and the south slices MX, so every
slice faces the spine with the same pin order.

The spine is laid out from west to east in three groups.

- At the west end stand the header port registers, hash and dispatch, and
  payload stage 1.
- At the center stand the acknowledgment and close merges, the registers and
  the three top macros, upright against the spine's north border under the
  north-edge exits, with their pins facing their logic.
- At the east end stand the decision merge, the decision output registers and
  payload stage 2.

The top's own cells (15,000, about 1,900 um2 grown) and its macros fill
under a tenth of the spine, which is sized by horizontal routing, not by
logic.

The spine height follows from two counts.

- **West-edge pins.** The payload bus (1,056), the header interface (126) and
  ``clk_mac`` need about 1,190 pins in the spine band. M4 at every second
  track gives 10.4 pins per um and M6 at every second track, less the reserved
  ones, 6.25, so 16.7 per um. The spine is never below 1,190 / 16.7 = 71 um.
- **Crossing nets.** A vertical cut at the center crosses the payload bus
  (1,056), the input buses of the two east slices (2 x 125), the decisions of
  the two west slices (2 x 27) and about a hundred status, configuration and
  counter nets of the far slices, about 1,460 nets. Acknowledgments and closes end at the center and
  do not cross. M4 gives 20.8 tracks per um and the unreserved M6 12.5, about
  33 per um. The cut through a macro loses M4 over the macro's 33.6 um, so an
  85 um spine keeps 85 x 33.3 - 33.6 x 20.8 = 2,130 tracks, about 2,100 for
  the 1,460 nets.

We take a spine of about 85 um, and never below about 71 um.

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

The port budgets count from the mean clock arrival at the port registers, so
the port registers of each interface are kept close to that mean.

Power grid
----------

Rails run on M1 and M2, with vertical straps on M5 in the slices and the
spine. At the top, M8 and M9 straps cover the die and join the slices' M5
straps by via stacks through M6 and M7, placed off the reserved tracks. Supply
enters on M9 at bump sites 50 um apart for each rail, and these are the
sign-off sources, each given as points over its pad area rather than as one
point.

Static IR drop, with 1.5 mW per macro, is split so that the two levels add to
the 2.5% limit.

===== ===== ===========================================================
Level Share At 0.63 V
===== ===== ===========================================================
slice 0.5%  3.2 mV, fed over the slice's own M5 straps
top   2.0%  12.6 mV, from the bumps through M9 and M8 to the slice pins
===== ===== ===========================================================

Timing
------

Core clock
~~~~~~~~~~

The period is 1,176 ps. Less 35 ps of setup uncertainty this leaves 1,141 ps,
and the 5% late derate on every cell and net scales that to about 1,085 ps
of library delay for clock to output, logic, wire and setup at SS. The two
paths that decide it are the update loop (about 24 gate levels, in SLVT) and
the lookup (the 240 ps read, a 48-bit compare, the way select and the index
mux). Both are measured at the first synthesis and after the first placement
with scan flops, clock gates, OCV and uncertainty in.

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
merges, and the status, configuration and counter nets come from and go to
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

Bitmap window
-------------

``BITMAP_WINDOW`` (W) is 64 or 128. It sets the unordered window, the bitmap
macros' width in use (W/2 of each half) and most of the update loop's width,
and it costs no throughput. The selective field of an acknowledgment stays 32
bits, so its base goes up to W/8 - 4 (12 for 128, 4 for 64).

The package starts at 128. After the first synthesis W is set to whichever of
64 and 128 brings a slice nearest 22,000 cells, and the choice is recorded with
that synthesis run.

What the models check
---------------------

The protocol and the slice pipeline are model-checked in Murphi before the
slice RTL, and a Python reference model gives every outcome at the ports, one
event at a time, for the benches.

The message-level model takes one source key against one slice. The source
sends a connection of three PSNs through a fabric that loses, duplicates and
reorders packets and acknowledgments within a bounded number in flight, with
a window of two. It checks that a connection gets exactly one context, that
the cumulative PSN and bitmap equal a sequential reference, that a complete
connection is delivered exactly once, that no acknowledgment covers a PSN not
accepted, and that the connection always makes progress. It leaves out more
than one key, PSN wrap, the width of the selective field and queue
back-pressure (no record is dropped inside the block, so only fabric loss is
modeled).

The pipeline model runs the slice cycle by cycle from the input register to
the second delayed copy, with three keys, two contexts, two sets a way, one
stash entry and a window of two. Each event is also handed at the input
register to a reference that processes it alone. The decision and new state
row must equal the reference's at the update register, the tables must be
equal whenever the pipeline is empty, and a key never has two contexts. It
leaves out acknowledgments, close records, the coalescing count, the output
stages, initialization and reset, and sends close requests as its only send
events. Both models carry deliberate faults behind a constant (for example
no forwarding from the second delayed copy, or a lookup that ignores pending
reclaims), each of which must produce a counterexample.

``make model`` runs the Murphi models outside CI.
