PDS engine interface
====================

The PDS engine (``pds``) receives transport headers and send-side events,
keeps up to 128 receive contexts in each of four context slices
(``pds_slice``, instances ``u_slice0`` to ``u_slice3``), and returns one
delivery decision for every header, acknowledgments, and close records. It
also passes a neighbor's 1,056-bit payload bus through two pipeline stages.
This note gives everything that can be seen at the ports and registers.
Timing budgets and the floorplan are in the specification.

While a valid output is low, the data outputs of its interface are zero
(``dec_``, ``ack_`` and ``cls_`` fields), and ``reg_rdata`` is zero while
``reg_ack`` is low. In a core reset the valid outputs fall at once with the
reset, and the data outputs are zero from the first ``clk_core`` edge of the
reset.

Numbers are unsigned unless stated. PSN arithmetic is modulo 2\ :sup:`32`,
and d(a, b) below is a - b taken as a signed 32-bit number.

Clocks and resets
-----------------

============== ===== ========================================================
Port           Dir   Description
============== ===== ========================================================
``clk_core``   in    Core clock, 850 MHz (period 1.176 ns)
``clk_mac``    in    Payload clock, 781.25 MHz (period 1.28 ns)
``clk_reg``    in    Register port clock, 100 MHz
``rst_core_n`` in    Core reset, active low, asserted asynchronously
``rst_reg_n``  in    Register port reset, active low, asserted asynchronously
============== ===== ========================================================

The three clocks are mutually asynchronous. In scan shift mode all three run
at 100 MHz with ``scan_en`` high.

Headers (west edge, ``clk_core``)
---------------------------------

A header is transferred at a rising edge of ``clk_core`` where ``hdr_valid``
and ``hdr_ready`` are both high. That edge is the acceptance edge (edge 0).
``hdr_valid`` and the header fields may fall or change in a cycle whose edge
transfers nothing.

=================== ===== ====== ==============================================
Port                Dir   Width  Description
=================== ===== ====== ==============================================
``hdr_valid``       in    1      Header present
``hdr_ready``       out   1      Header accepted at this edge if valid
``hdr_src_addr``    in    32     Source fabric address
``hdr_src_pdc``     in    16     Source PDC identifier
``hdr_dst_pdc``     in    16     Destination PDC identifier (not used here)
``hdr_psn``         in    32     Packet sequence number
``hdr_psn_offset``  in    8      PSN less the start PSN, used with ``hdr_open``
``hdr_mode``        in    2      0 ordered, 1 unordered, 2 idempotent, 3 ordered
``hdr_open``        in    1      Open flag (first packets of a connection)
``hdr_close``       in    1      Close flag (last packet of a connection)
``hdr_tag``         in    16     Packet tag, returned with the decision
=================== ===== ====== ==============================================

The source key is ``{hdr_src_addr, hdr_src_pdc}`` (48 bits, address in the
upper bits). ``hdr_ready`` comes from a register, gated only by the reset.
The sender's ``hdr_valid`` may depend on ``hdr_ready`` only through its own
registers, since the port budgets leave no time for a path through both.

Delivery decisions (east edge, ``clk_core``)
--------------------------------------------

Every accepted header gets exactly one decision, in acceptance order, on the
11th rising edge after its acceptance edge (``dec_valid`` is high in the
cycle that follows edge 11). There is no back-pressure. The statement of
work bounds this latency at 14 cycles.

============= ===== ====== ====================================================
Port          Dir   Width  Description
============= ===== ====== ====================================================
``dec_valid`` out   1      Decision present, for one cycle
``dec_tag``   out   16     ``hdr_tag`` of the header
``dec_code``  out   3      Decision code (table below)
``dec_pdc``   out   9      Local PDC identifier: slice in [8:7], context in [6:0]
============= ===== ====== ====================================================

``dec_pdc`` is the context that handled the header. It is zero for
``NO_CONTEXT`` and ``TABLE_FULL``.

==== =============== ======================================================================
Code Name            Meaning
==== =============== ======================================================================
0    ``DELIVER``     New PSN accepted and delivered
1    ``DELIVER_DUP`` Duplicate in idempotent mode, delivered and flagged
2    ``DROP_DUP``    Duplicate, dropped and flagged (also a header to a closed context)
3    ``DROP_ORDER``  Ordered mode, PSN ahead of the next expected PSN, dropped
4    ``DROP_WINDOW`` Unordered or idempotent mode, PSN beyond the window, dropped
5    ``NO_CONTEXT``  No context for the key and no open flag
6    ``TABLE_FULL``  Open flag, no context, and no free index or no free slot
==== =============== ======================================================================

Send-side events (north edge, ``clk_core``)
-------------------------------------------

=================== ===== ====== ==============================================
Port                Dir   Width  Description
=================== ===== ====== ==============================================
``evt_valid``       in    1      Event present
``evt_ready``       out   1      Event accepted at this edge if valid
``evt_src_addr``    in    32     Source fabric address of the context
``evt_src_pdc``     in    16     Source PDC identifier of the context
``evt_op``          in    1      0 acknowledgment request, 1 close request
=================== ===== ====== ==============================================

An event is transferred at an edge where ``evt_valid`` and ``evt_ready`` are
both high. ``evt_valid`` and the event fields may fall or change in a cycle
whose edge transfers nothing.

An event names its context by source key. An event whose key has no context
has no effect beyond the slice's ``NO_CONTEXT`` counter. Events produce no
decision.

Acknowledgments (north edge, ``clk_core``)
------------------------------------------

An acknowledgment record is 128 bits. It is transferred at an edge where
``ack_valid`` and ``ack_ready`` are both high. Once ``ack_valid`` is high, it
and the record stay unchanged until the record is taken or a core reset
falls.

=================== ===== ====== ==============================================
Port                Dir   Width  Description
=================== ===== ====== ==============================================
``ack_valid``       out   1      Record present
``ack_ready``       in    1      Record taken at this edge if valid
``ack_src_addr``    out   32     Source fabric address of the context
``ack_src_pdc``     out   16     Source PDC identifier of the context
``ack_pdc``         out   9      Local PDC identifier (slice, context)
``ack_psn``         out   32     Cumulative PSN after the event
``ack_reason``      out   3      Reason (table below)
``ack_sack_base``   out   4      Base of the selective field, in steps of 8 PSNs
``ack_sack``        out   32     Selective field
=================== ===== ====== ==============================================

The record is packed in the queue as ``{src_addr, src_pdc, pdc, psn, reason,
sack_base, sack}`` from bit 127 down. Records leave in the order in which
their events passed the slices' update stage, except that records of two
slices in one cycle are ordered by slice number (lower first). No record is
ever dropped.

====== ============= =========================================================
Reason Name          When
====== ============= =========================================================
0      ``COALESCE``  The context's count of delivered PSNs reaches or
                     passes ``CTRL.ACK_COALESCE``
1      ``GAP``       A PSN delivered with d > 0 (Header processing, rule 3),
                     which opens or extends a gap, or a ``DROP_ORDER`` or
                     ``DROP_WINDOW`` decision
2      ``DUPLICATE`` A ``DROP_DUP`` or ``DELIVER_DUP`` on an open context
3      ``FINAL``     Retirement, and every later header or event that finds
                     the closed context
4      ``REQUEST``   An acknowledgment request on an open context
====== ============= =========================================================

One event produces at most one record. Where several reasons apply, the
first in the order ``FINAL``, ``REQUEST``, ``DUPLICATE``, ``GAP``,
``COALESCE`` is given. Any record resets the context's coalescing count.

Selective field: let R[i] (0 <= i < W, with W = ``BITMAP_WINDOW``) be 1 when
PSN ``psn + 1 + i`` has been received. R[0] is always 0. If R is zero,
``ack_sack_base`` is 0; otherwise it is the smaller of (lowest i with R[i] = 1)
/ 8, rounded down, and W/8 - 4. Then ``ack_sack[j] = R[8 * ack_sack_base + j]``
for j from 0 to 31. PSNs beyond the field are reported by later records. After
retirement R is zero.

Close records (north edge, ``clk_core``)
----------------------------------------

=================== ===== ====== ==============================================
Port                Dir   Width  Description
=================== ===== ====== ==============================================
``cls_valid``       out   1      Record present
``cls_ready``       in    1      Record taken at this edge if valid
``cls_src_addr``    out   32     Source fabric address of the context
``cls_src_pdc``     out   16     Source PDC identifier of the context
``cls_pdc``         out   9      Local PDC identifier (slice, context)
``cls_reason``      out   1      0 close PSN reached, 1 close request
=================== ===== ====== ==============================================

A close record is transferred at an edge where ``cls_valid`` and
``cls_ready`` are both high. Once ``cls_valid`` is high, it and the record
stay unchanged until the record is taken or a core reset falls.

One close record is posted at each retirement, no earlier than the final
acknowledgment of the same context enters the acknowledgment queue. The
queue includes its merge skid, which ``STATUS`` counts with it, so with
``ack_ready`` held low a close record can leave while its final
acknowledgment still waits in the skid.
Records leave in retirement order, two in one cycle ordered by slice number.
No record is ever dropped.

Register port (south edge, ``clk_reg``)
---------------------------------------

=============== ===== ====== ==================================================
Port            Dir   Width  Description
=============== ===== ====== ==================================================
``reg_req``     in    1      Request
``reg_write``   in    1      1 write, 0 read
``reg_addr``    in    8      Byte address, word aligned (bits 1:0 ignored)
``reg_wdata``   in    32     Write data
``reg_ack``     out   1      Acknowledge
``reg_rdata``   out   32     Read data, valid while ``reg_ack`` is high
=============== ===== ====== ==================================================

The port is a four-phase handshake. The requester sets ``reg_write``,
``reg_addr`` and ``reg_wdata``, then raises ``reg_req``, and holds all four
stable until ``reg_ack`` is high. It then lowers ``reg_req``, and the block
lowers ``reg_ack``. A new request may start once ``reg_ack`` is low. The
request crosses into ``clk_core`` through two-flop synchronizers, the access
takes place there, and the acknowledge crosses back the same way. At both
core clocks the block raises ``reg_ack`` at the third ``clk_reg`` edge after
the edge that registers the request, and lowers it at the first or second
edge that samples ``reg_req`` low. ``reg_rdata`` is zero for a write.

Payload bus (``clk_mac``)
-------------------------

=========== ===== ====== ======================================================
Port        Dir   Width  Description
=========== ===== ====== ======================================================
``pld_in``  in    1056   Neighbor's receive payload bus (west edge)
``pld_out`` out   1056   The same bus two ``clk_mac`` cycles later (east edge)
=========== ===== ====== ======================================================

Every bit is passed through two registers and never interpreted. The stages
have no reset. The neighbor qualifies the bus with its own valid bit, which
passes through like any other bit.

Scan
----

============ ===== ====== =====================================================
Port         Dir   Width  Description
============ ===== ====== =====================================================
``scan_en``  in    1      Shift enable; 0 in functional mode
``scan_in``  in    N      Chain inputs (N in the specification)
``scan_out`` out   N      Chain outputs; 0 in the RTL
============ ===== ====== =====================================================

Each chain stays within one clock. The chains are stitched after placement,
so in the RTL ``scan_in`` drives nothing and ``scan_out`` is tied low.
``scan_en`` also enables every clock gate.

Contexts
--------

Each slice holds 128 contexts. A context row holds: valid, closed, mode,
cumulative PSN C, close PSN and its flag, the coalescing count, and the
source key. The receive bitmap of a context is a ring of W =
``BITMAP_WINDOW`` bits indexed by PSN modulo W. Bit (p mod W) is set when PSN
p with 0 < d(p, C) <= W has been received. C is the last PSN up to which
every PSN has been received.

Slice choice and hash
~~~~~~~~~~~~~~~~~~~~~

The key K is hashed by a fixed H3 hash. Hash bit i is the parity of
``K & MASK[i]``. Bits [1:0] select the slice, bits [8:2] are the set index of
hash way 0, and bits [15:9] the set index of hash way 1.

===== ================ ===== ================
Bit   MASK (hex)       Bit   MASK (hex)
===== ================ ===== ================
0     ac83_42ec_ebbf   8     88fb_2d84_86d0
1     dc36_dd87_7743   9     9264_b172_8505
2     d786_43a8_0827   10    6b4c_8a68_782e
3     ce4c_7c99_e5ba   11    cf2a_31d4_5a8e
4     738b_1ce5_b83e   12    96bb_8035_3261
5     e85a_4492_2e6b   13    d5be_49ee_07db
6     435d_b3a3_e6ae   14    0103_d1e2_7569
7     0333_b569_2a31   15    9fda_9de9_32f5
===== ================ ===== ================

A key has exactly two hash slots (way 0 at its set, way 1 at its set) and
may also sit in the 32-entry stash. A key is held in at most one of the
three places.

Header processing
~~~~~~~~~~~~~~~~~

A header is processed against the state that all earlier events of its slice
left, exactly as if the slice handled one event at a time. Then:

1. Lookup. A hit on a valid context gives its index. On a miss without
   ``hdr_open`` the decision is ``NO_CONTEXT``. On a miss with ``hdr_open``
   a context is created: the lowest free index is taken, and the key is
   inserted into way 0 if its slot is empty, else into way 1 if its slot is
   empty, else into the lowest free stash entry. If no index is free, or both
   slots and the stash are full, the decision is ``TABLE_FULL`` and nothing is
   created. A new context takes the header's mode, C = ``hdr_psn`` -
   ``hdr_psn_offset`` - 1, an empty bitmap, no close PSN and a coalescing count
   of zero. It is then processed as below like any other header.
2. A header to a closed context gives ``DROP_DUP`` and a ``FINAL``
   acknowledgment and changes nothing, unless it reopens the context. It
   reopens it when ``hdr_open`` is set and its start PSN S = ``hdr_psn`` -
   ``hdr_psn_offset`` lies beyond the close PSN P, that is d(S, P) > 0. The
   source has then started a new connection with the same PDC identifier. The
   context keeps its index, key and hash slot, and takes the header's mode,
   C = S - 1, an empty bitmap, no close PSN and a coalescing count of zero.
   It is no longer closed, ``OPENED`` counts it, and the header is processed
   against it as below. A context closed by a close request without a close
   PSN takes P = C, or P = C + 1 if C has not moved since the context was
   created or reopened. C + 1 is then the closed connection's own start PSN,
   so its late first packets and retransmissions stay duplicates.

   A source starts a new connection on an identifier at least two beyond the
   last PSN that the old one sent, so that one PSN stays unused between
   them. It ignores an acknowledgment whose PSN is below its start PSN less
   1, and a ``FINAL`` one at or below the old connection's last PSN, as late
   answers to the old connection. Without the unused PSN, a close request on
   the new connection before its first PSN arrives gives a ``FINAL`` at the
   old connection's last PSN, which the source cannot tell from a late one.
3. With d = ``hdr_psn`` - C - 1 and the context's mode (the header's mode
   field is used only at creation):

   ============== ========================= ==================================
   Mode           Condition                 Decision
   ============== ========================= ==================================
   any            d < 0, or 0 <= d < W      ``DROP_DUP`` (idempotent:
                  with the bit set          ``DELIVER_DUP``)
   ordered        d = 0                     ``DELIVER``
   ordered        d > 0                     ``DROP_ORDER``
   unordered,     0 <= d < W, bit clear     ``DELIVER``
   idempotent
   unordered,     d >= W                    ``DROP_WINDOW``
   idempotent
   ============== ========================= ==================================

4. On ``DELIVER`` the PSN's bit is set, C advances over the run of set bits
   that starts at C + 1, and the passed bits are cleared. The coalescing count
   goes up by one. If ``hdr_close`` is set, the close PSN is ``hdr_psn``.
5. Retirement: when a close PSN is held and d(C, close PSN) >= 0 after the
   update, the context retires. A ``FINAL`` acknowledgment and a close record
   with reason 0 are posted, the bitmap is cleared, and the context is marked
   closed. It keeps its key, close PSN and hash slot, so a late duplicate,
   an open packet included, finds it and gets ``DROP_DUP`` and a ``FINAL``
   acknowledgment.
6. The acknowledgment, if any, follows the reason table above.

Event processing
~~~~~~~~~~~~~~~~

=========================== ===================================================
Case                        Result
=========================== ===================================================
No context                  Nothing posted, ``NO_CONTEXT`` counted
Ack request, open context   ``REQUEST`` acknowledgment
Close request, open context Retirement: ``FINAL`` acknowledgment and a close
                            record with reason 1
Any event, closed context   ``FINAL`` acknowledgment, no close record
=========================== ===================================================

Reclaim
~~~~~~~

A reclaim empties a closed context's hash slot or stash entry, makes its
row invalid and frees its index. ``RECLAIMED`` counts it.

A closed context may be reclaimed only once it has seen no event for the
retention time T = ``RETAIN_TIME`` x 1,024 ``clk_core`` cycles. It becomes
reclaimable no sooner than T and no later than 2T plus 8 cycles after its
retirement or after the last header or send event that found it, whichever
is later. T should cover the longest time in which a source may still
retransmit a packet of the connection, so that a retransmitted first packet
finds the closed context and never makes a second one. ``RETAIN_TIME`` = 0
makes a closed context reclaimable at once.

A slice reclaims for two reasons:

- Reserve. While fewer than 8 indices are free and a closed context is
  reclaimable, the slice reclaims one, the lowest-numbered reclaimable
  context first. A new key therefore finds a free index even when every
  context has been used once.
- Slot refusal. An open packet refused with ``TABLE_FULL`` because both its
  hash slots and the stash are full, while an index is free, has the slice
  reclaim the context in its way-0 slot if that one is reclaimable, else the
  one in its way-1 slot, else the lowest-numbered reclaimable context in the
  stash. If none is reclaimable when the refusal is judged, nothing is freed
  for it.

A refusal for want of an index is served by the reserve. A slot refusal goes
ahead of the reserve. A slice has at most one reclaim in flight. A reclaim
takes a cycle in which the slice receives no event, and the top gives it one
within 8 cycles. A reclaim is checked again when it reaches its context, and
is dropped and not counted if the context has been reopened since it was
chosen or is no longer reclaimable. With ``RETAIN_TIME`` above 0, any event
that found the context since the choice makes it so. With ``RETAIN_TIME`` = 0
only an event among the four just ahead of the reclaim stops it.

A slot refusal is judged against the contexts reclaimable at edge 5 after the
refused header's acceptance edge, one edge after its lookup register
(specification, section Slice pipeline), and for the stash at edge 4. A slot
holder that closes up to edge 5 can therefore be reclaimed for it. While
another reclaim of the slice is in flight, other than a reserve reclaim still
waiting for its cycle, the refusal waits. It is then judged against the
contexts reclaimable three edges after that reclaim enters the slice's input
register, at the refused header's edge 16 at the latest. One slot refusal
waits at a time. A refusal that reaches its lookup while an earlier one is
still waiting is not remembered, and its retransmission asks again. Two
refusals in consecutive cycles to a slice with no reclaim in flight are both
served, since the first is judged as the second arrives.

After a reclaim is dropped, the next reserve reclaim takes the lowest
reclaimable context numbered above the dropped one. The reserve goes back to
the lowest reclaimable context once no context above the dropped one is
reclaimable, or once a slot refusal has been served in between. With
``RETAIN_TIME`` = 0, one closed context that events keep finding therefore
costs at most one dropped reclaim for each reclaim of another context above
it. While the reserve is short and headers are offered every cycle, at most
two header cycles are then lost for each index freed. If it is the only
reclaimable context, every reclaim is dropped, and one header cycle in
twelve is lost while the reserve stays short and events keep finding it
(measured with a header to the slice every cycle, every third of them a late
duplicate of that context).

With no other open packet to that slice in between, a header with the same
key accepted 32 or more cycles after a slot refusal finds its slot free, if
the refusal was not made while an earlier refusal of the slice was waiting,
a candidate was reclaimable at the refusal and no event has found it since.
Likewise an index is freed within 32 cycles of the reserve falling short
while a reclaimable context is present.

Where requests meet
-------------------

================================== ============================================
Case                               Outcome
================================== ============================================
Header and send event on one       The header is processed first.
context, accepted in one cycle
Send event and later headers of    The event is processed after every header
its slice                          accepted with or before it, and before
                                   every header accepted more than 8 cycles
                                   after it. In between the order is free.
Two first packets with one key,    Exactly one context. The first creates it,
any spacing                        and the second is processed against it
                                   (a duplicate if it has the same PSN).
Two new keys for one slot          The first accepted takes the slot, the
                                   second the other way or the stash.
Events behind a retiring event on  They find the closed context, as late
one context                        duplicates.
Late duplicate of a closed context ``DROP_DUP`` and a ``FINAL``
(open flag or not)                 acknowledgment. No new context.
Open packet of a new connection    The closed context reopens in place with
with a closed context's key, start the new start PSN (Header processing,
PSN beyond its close PSN           rule 2).
Acknowledgment or close queue full The queue is never overrun. ``hdr_ready``
                                   and ``evt_ready`` fall while the free
                                   entries are fewer than the records that
                                   can be in flight. With ``ack_ready`` and
                                   ``cls_ready`` high, headers alone (at most
                                   one record each) never make them fall for
                                   this reason.
Send event waiting on its slice    It waits at most 8 cycles. It then takes
                                   the slice's slot, and ``hdr_ready`` is low
                                   for one cycle.
Register write and counter         The write wins. The increment of that cycle
increment in one cycle             is lost.
Register access during             Served. Registers read their reset values
initialization                     and ``STATUS.INIT_DONE`` reads 0.
================================== ============================================

Resets
------

``rst_core_n`` alone. While it is low, ``hdr_ready``, ``evt_ready``,
``dec_valid``, ``ack_valid`` and ``cls_valid`` are low. They fall
asynchronously with the reset, so no transfer takes place at an edge during
reset. All contexts, queues, counters and configuration are cleared, and
records not yet taken are lost. After the reset rises each slice initializes
its tables in 128 cycles. ``hdr_ready`` and ``evt_ready`` rise together at
the 133rd ``clk_core`` edge after ``rst_core_n`` rises, after every core
reset, so the first header or event can be accepted at the 134th edge.
The register port leaves a request unacknowledged
while ``rst_core_n`` is low, and serves it after the reset ends. An access
acknowledged before ``rst_core_n`` falls took place before the reset, and
``reg_ack`` then stays high until ``reg_req`` falls. A request that is waiting
when ``rst_core_n`` rises, or is registered at the first ``clk_reg`` edge
after the rise, is acknowledged at the fifth ``clk_reg`` edge after the rise,
and one registered later is a normal access. The payload bus is not
affected.

``rst_reg_n`` alone. While it is low, ``reg_ack`` is low and ``reg_rdata`` is
zero. A request in progress is dropped. The port takes ``reg_write``,
``reg_addr`` and ``reg_wdata`` on the ``clk_reg`` edge that registers the
request, and the core uses those words, never the pins. A request
registered at the first or second ``clk_reg`` edge after ``rst_reg_n`` falls
may take effect once, with exactly the words presented with it. None is
registered from the third edge until the reset ends. The requester keeps
``reg_req`` low at those two edges unless it is holding a request that it
raised before the fall, and may drive the pins freely after them. A request
that is high when the reset ends is served as a new one. Configuration,
counters and traffic are not affected. The port registers no request before
the fifth ``clk_reg`` edge after ``rst_reg_n`` rises, so a request raised with
the rise or in the cycle after it is acknowledged at the eighth.

Registers
---------

All registers are 32 bits. Unmapped addresses read as zero and ignore writes.
Writes to read-only registers are ignored. Bits outside the fields in the
table read as zero, and in ``CTRL`` (above bit 7) and ``RETAIN`` (above bit
15) they ignore writes. Counters count modulo 2\ :sup:`32` and a write sets
them to the written value.

========== =========== ==== ======== ===========================================
Address    Name        Type Reset    Fields
========== =========== ==== ======== ===========================================
0x00       ID          RO   50445301 Block identifier
0x04       CTRL        RW   00000004 [7:0] ACK_COALESCE (0 acts as 1)
0x08       STATUS      RO   0        [0] INIT_DONE, [15:8] acknowledgment
                                     records not yet taken at the port
                                     (saturating at 128), [23:16] close
                                     records not yet taken (saturating at 64)
0x0C       PARAMS      RO   see text [7:0] BITMAP_WINDOW, [15:8] contexts per
                                     slice (128), [23:16] stash entries (32)
0x10       HDR_COUNT   RW   0        Headers accepted
0x14       EVT_COUNT   RW   0        Send events accepted
0x18       ACK_COUNT   RW   0        Acknowledgments taken at the port
0x1C       CLS_COUNT   RW   0        Close records taken at the port
0x20       STALL_COUNT RW   0        Cycles with ``hdr_ready`` low, counted
                                     from the first cycle in which
                                     ``hdr_ready`` is high after a core
                                     reset
0x24       RETAIN      RW   00000040 [15:0] RETAIN_TIME, retention of closed
                                     contexts in units of 1,024 ``clk_core``
                                     cycles (0: none)
0x40-0xBC  SLICE_COUNT RW   0        Slice s, counter n at 0x40 + 0x20 * s +
                                     4 * n (table below)
========== =========== ==== ======== ===========================================

A change of ``ACK_COALESCE`` applies to events that reach the update stage
after the write. No exact cycle is specified.

A write to ``RETAIN`` starts a new retention period and restarts the age of
every closed context. After the write, with T the new retention time, a
closed context becomes reclaimable no sooner than T after the write or after
its last event, whichever is later, and no later than 2T plus 8 cycles after
that. The write counts from the ``clk_reg`` edge at which ``reg_ack`` rises.
The default of 64 units is 77 us at 850 MHz.

=== ============ ==============================================================
n   Name         Counts
=== ============ ==============================================================
0   DELIVERED    ``DELIVER`` and ``DELIVER_DUP`` decisions
1   DUPLICATE    ``DELIVER_DUP`` and ``DROP_DUP`` decisions
2   DROPPED      ``DROP_ORDER`` and ``DROP_WINDOW`` decisions
3   NO_CONTEXT   ``NO_CONTEXT`` decisions and send events with no context
4   TABLE_FULL   ``TABLE_FULL`` decisions
5   OPENED       Contexts created
6   RETIRED      Retirements
7   RECLAIMED    Closed contexts reclaimed
=== ============ ==============================================================
