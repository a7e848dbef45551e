Design review
=============

The architecture plan was reviewed against the statement of work before any
design work. The review worked concrete cases through the plan (area and pin
counts against the floorplan, budgets across boundaries and corners, the clock
and power plans, and the design's own hazards) and reported only faults it
could show. The plan was corrected for every finding, and no target was eased.
The table keeps the result, citing the design review of the architecture plan
by finding number.

Bench runs are named as in tb/ (``test=NAME``), and layout results name the
stage report or project check that gives them. A result stays open until its
run has passed. A later change of the architecture is reviewed the same way
and adds rows here.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 16 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1
     - At coalescing 1, a six-packet connection (open on the first packet,
       close on the last) arrives back to back in one slice, or ``ack_ready``
       is held low for 150 cycles while a context reaches its close PSN. With
       per-slice credits the slice had none left and marked the acknowledgment
       pending in the state row that the same write made invalid. The
       retransmitted last packet then got ``NO_CONTEXT``, which builds no
       acknowledgment, so the final acknowledgment was lost for good. An
       acknowledgment request without a credit waited for an event that a
       waiting sender never sends.
     - serious
     - No acknowledgment is ever dropped. The top reserves queue space before
       it accepts a header or event, and ``hdr_ready`` and ``evt_ready`` fall
       while the free entries are fewer than the records that can be in
       flight. Credits and the pending bit are gone, and the state row keeps
       the source key.
     - ``test=ack_space``: the six-packet case at coalescing 1,
       ``ack_ready`` low for 150 cycles across a retirement, single-packet
       connections at one header per cycle, an acknowledgment request while
       the queue is full, and the close queue full
     - pass: ``test=ack_space`` in ``signoff run --only bench``
   * - R2
     - A hash row holds one entry, so each key has two slots. Under churn with
       random keys, new keys were refused at 4 to 5% with 64 live contexts, 10
       to 13% at 96 and 22 to 24% at 127, and the first refusal came at a
       median of 64 live contexts. The hash is linear, so three keys computed
       for one slot pair lock the third out with only two contexts live.
     - serious
     - A stash of 32 entries in flops is searched beside both ways. The same
       simulation refused about 2 in 10,000 new keys at 128 live contexts.
       The specification states the rate from the reference model.
     - * ``test=table``: keys computed to share one slot pair (two ways, the
         stash, then a refusal), and random keys up to 128 live contexts
       * the reference model's churn study of the refusal rate, whose table
         is in the specification
     - pass: ``test=table`` in ``signoff run --only bench``. The study
       refuses 1.37 in 10,000 new keys at 128 live contexts
       (``python3 model/hash_study.py --seed 1``)
   * - R3
     - A one-packet connection (open and close, offset 0, PSN 1000, ordered)
       is accepted as event k and its duplicate as event k+4. Event k retired
       the context and deleted its hash entry, so the duplicate's lookup saw
       the pending delete, missed, created a second context and delivered PSN
       1000 again, unflagged. With a gap of 1 to 3 cycles it got
       ``NO_CONTEXT`` instead, and every later retransmission with the open
       flag repeated the fault.
     - serious
     - A retired context is marked closed and keeps its key, close PSN and
       hash entry, so a late duplicate gets ``DROP_DUP`` and the final
       acknowledgment. Closed indices are reclaimed, oldest first, only when
       no free index is left.
     - ``test=duplicate``: the duplicate at distances of 1 to 8 cycles and
       1,000 cycles, two first packets with one key, and a slice that runs
       out of indices while closed contexts remain
     - pass: ``test=duplicate`` in ``signoff run --only bench``
   * - R4
     - With the forwarding select, the 32-bit PSN offset and the window check
       inside it, the update loop is about 31 gate levels. At SS in RVT (40 to
       56 ps a level) it needs about 1,350 ps, against about 960 ps left after
       clock to output, setup and uncertainty. A register added in the loop
       stops event k+1 from using event k's result, which breaks one event per
       cycle on one context.
     - serious
     - The bitmap is a ring indexed by PSN modulo the window, the offsets
       against every forwarding candidate are computed a stage earlier, and
       the loop is built in SLVT. It may be retimed but never pipelined.
     - * runs: the loop's path at the first slice synthesis and after the
         first slice placement, at SS with scan flops, clock gates, OCV and
         uncertainty
       * ``test=forward``: back-to-back updates of one context in every mode
       * ``test=workload``: one header per cycle with same-context bursts
     - pass. Slack of the slice's update paths at SS in run 13: -34.0 ps at
       synthesis before any buffering (the synthesis estimate leaves the
       slice 2 ps), 56.6 ps at placement, 19.9 ps at global route and
       30.1 ps after detailed routing on the loop itself, from the read
       register to the update register (stage reports of ``pds_slice``); at
       the first placement the loop had 61.8 ps. ``test=forward`` and
       ``test=workload`` pass in ``signoff run --only bench``, at 850.3 Mpps
       and 11 cycles. The loop closed without SLVT cells
   * - R5
     - The macro pins lie on the 33.6 um edge and each macro blocks M1 to M4.
       With the three top macros upright at the center of a 75 um spine, a
       cut through them keeps about 1,800 M4 and unreserved M6 tracks for
       about 1,850 crossing nets, before the spine's own wiring.
     - serious
     - The spine is about 85 um (never below about 71 um, which the west-edge
       pins set), the macros stand against its north border under the
       north-edge exits, and acknowledgments and closes end at the center.
       About 1,460 nets then cross a cut of about 2,100 tracks.
     - run: global-route congestion of the first top placement, and the
       crossing count against the tracks at the macro cut
     - routed (run 13): 1,876 nets cross the spine through the
       acknowledgment queue's high half, on 2,135 tracks of M4 and M6 and
       1,332 of M2; in run 11, of 1,856 at the pair's middle, 349 were the
       spine's own wiring, which the plan left out. Global route leaves 139
       gcell edges one to three tracks over its adjusted capacity, 113 at
       the pair, within the real tracks, and detailed routing ends with 0
       violations. The pair in the north channel instead moved the overflow
       to the channel's foot (179 edges) and cost 29 ps of setup at global
       route, so it stays
   * - R6
     - A header every cycle to one slice leaves a send event for that slice
       waiting without bound, and a second such event fills the skid and
       blocks events to every slice.
     - minor
     - An event that has waited 8 cycles takes its slice's slot, and
       ``hdr_ready`` is low for that one cycle.
     - ``test=event_wait``: a same-slice header burst with events to that
       slice and to others, checking the bound and the order
     - pass: ``test=event_wait`` in ``signoff run --only bench``
   * - R7
     - A slice of 146 x 55 um is at 51% on synthesized area, and the routed
       growth of 8 to 24% takes it to 53.5 to 58%, over the target.
     - minor
     - The outline is set from routed area, and a change of area goes into
       width.
     - run: routed utilization of the slice by the project's own check
     - pass: 53.0% on the routed slice of run 13 by the project's
       utilization check, which accepts 53% within half a point. The growth
       (1.24) is taken from the routed slice of run 12, and the floorplan
       projected 52.8%
   * - R8
     - The top's ``clk_core`` flops did not fit the planned chains. The
       acknowledgment skids alone held 2,048 flops.
     - minor
     - Chains of at most about 400 flops within one clock, counted from the
       first synthesis, with their ports on the south edge.
     - run: the scan shift simulation through every chain
     - pass: all 16 slice chains (367 to 376 flops) and all 83 top chains
       shift their pattern on the routed netlists (the project's scan
       check, run 13)
   * - R9
     - At about 1.3 to 1.4 W/mm2 over the die, with one source point per bump,
       the top alone drops about 2.2 to 2.4%, against a share of 1.5%.
     - minor
     - The split is 0.5% in each slice and 2.0% at the top, and each bump is
       given to sign-off as points over its pad.
     - run: sign-off's static IR check at both levels
     - slice passes at 0.20% and the top at 1.83% on VDD and 1.53% on VSS
       (whole sign-off of both levels, run 13), with the top's grid as
       rebuilt in run 08; run 07's grid dropped 12.4% at the spine's
       register files through one-cut via stacks
   * - R10
     - With a synchronizer of plain flops, ``rst_core_n`` falling 0.2 ns
       before an edge with ``hdr_valid`` and ``hdr_ready`` high lets the
       sender count a header that the reset then clears. The library does
       have an asynchronous flop (DFFASRHQNx1, not a scan flop).
     - minor
     - The reset synchronizers are built from DFFASRHQNx1, kept off the
       chains, and gate every ready and valid output of their domain.
     - ``test=reset_core`` and ``test=reset_reg``: each reset alone in
       mid-traffic, falling just before an edge, and an access in the first
       cycle after it ends
     - pass: ``test=reset_core`` and ``test=reset_reg`` in ``signoff run
       --only bench``
   * - R11
     - The cumulative PSN plus 127 window bits is 159 bits, over the 128-bit
       acknowledgment record.
     - minor
     - The record carries a 32-bit selective field at a 4-bit base in steps of
       8 PSNs. PSNs beyond it are reported by later acknowledgments.
     - ``test=selective``: a gap with arrivals more than 32 PSNs past it
     - pass: ``test=selective`` in ``signoff run --only bench``

Second review of the plan
-------------------------

A second review read the plan and the statement of work and raised six cases
against the context rules, the acknowledgment merge and the register port
reset. Each was turned into a directed check in the bench and run first on the
design as it stood (commit ``9b5f113``), then on the changed design. The rows
are numbered S1 to S6 in the review's order.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 16 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - S1
     - A source reuses its PDC identifier for a new connection after the old
       one closed. The open packet hits the closed context, which only a
       reclaim removes, so it is dropped as a duplicate and answered with the
       old final acknowledgment for as long as the slice has free indices.
     - serious
     - An open packet whose start PSN lies beyond the closed context's close
       PSN reopens the context in place (interface, Header processing,
       rule 2). Any other header to a closed context is still a duplicate.
     - ``test=reclaim``, case reuse: close at PSN 109, reopen at 5000, the
       next PSNs at each distance, a start PSN 2\ :sup:`31` ahead, and a
       context closed by a close request
     - failed on the old design (every reopen gave ``DROP_DUP``); the first
       new design failed twice (a header right behind a reopening, and a
       start PSN 2\ :sup:`31` ahead), both mended in the update stage;
       passes on the design signed off in run 08 and in the bench of every
       sign-off since (run 13 included)
   * - S2
     - With ``ack_ready`` high and coalescing at 1, a header to one slice and
       an acknowledgment request to another each cycle bring two records a
       cycle to a merge that drains one, so the skids could overflow while
       the queue behind them stays nearly empty.
     - serious if it held
     - None needed. Dispatch pairs an event with a header only while the
       skids have room for the pair (``pds_dispatch``, pair room), so the
       event waits in its own skid and ``evt_ready`` falls.
     - ``test=ack_space``, paired records: the case above for acknowledgments
       and for close records, with the merge skid's overrun assertion on
     - held on the old design: 0.80 headers and 0.20 requests accepted a
       cycle, 0.99 acknowledgments out a cycle, no record lost and no
       assertion; with the pair limit raised in a copy, the assertion fires
   * - S3
     - After 128 short connections every context of a slice is closed and
       none is free. Each new connection's first packet is refused and
       reclaims one context, so every new connection waits for a
       retransmission, even on an idle slice.
     - serious
     - The slice keeps a reserve: while fewer than 8 indices are free and a
       closed context is reclaimable, it reclaims one without waiting for a
       refusal.
     - ``test=reclaim``, case refill: 128 closed connections, then new keys
       back to back
     - failed on the old design (8 new keys in a row refused); passes on the
       new one (24 of 24 new keys get a context)
   * - S4
     - A new key whose two hash slots are held by closed contexts, with the
       stash full and one index free, is refused for want of a slot. Only a
       refusal for want of an index reclaimed, so its retransmissions were
       refused for good.
     - serious
     - A refusal for want of a slot reclaims the closed context in the key's
       way-0 slot, else in its way-1 slot, else the lowest-numbered
       reclaimable one in the stash.
     - ``test=reclaim``, case slot_reclaim: way 0, way 1 and stash choices,
       and nothing freed while no candidate is reclaimable
     - failed on the old design (the key was refused for good); passes on
       the new one
   * - S5
     - A context reclaimed a few cycles after it closed lets the source's
       retransmitted first packet, sent because the final acknowledgment was
       lost, create a second context and be delivered twice without a
       duplicate flag.
     - serious
     - A closed context is reclaimable only after a retention time set in
       the new ``RETAIN`` register (default 64 x 1,024 cycles), counted from
       its retirement or the last event that found it.
     - ``test=reclaim``, case retention: resends before and after the
       retention time in all four slices, at ``RETAIN_TIME`` 1
     - failed on the old design (the resend 200 cycles after the close was
       delivered again); passes on the new one
   * - S6
     - ``rst_reg_n`` falling near the ``clk_reg`` edge that registers a write
       request. In the reviewed plan some address and data flops could see
       the reset and others not. In the design as built the core took
       address and data straight from the pins a few cycles after the
       request, so a requester that changed its pins as the reset fell had
       its write land with the wrong address or data.
     - serious
     - The port registers direction, word address and data on ``clk_reg``
       with the request, without reset, and the core takes those. The
       port's synchronous resets come from a copy whose assertion is also
       on a ``clk_reg`` edge, and the immediate reset only gates
       ``reg_ack`` and ``reg_rdata``.
     - ``test=reset_reg``: 43 writes with the reset falling from 2.25 ns
       before to 4.75 ns after the edge, and the requester moving its pins
       to zero or to another register as it falls
     - failed on the old design (11 of 43 writes landed wrong); passes on
       the new one (0 of 43)

Review of the parts built after the plan
----------------------------------------

Four parts that the design added beyond the plan had no review of their own:
the acknowledgment and close merge skids with the queue space rules, the
dispatch rule that pairs an event with a header, the reclaim accounting of
the free list, and the state-row layout with its forwarding. A review read
them against the interface and the specification, and ran the bench's runs
in a scratch copy with monitors added for skid depth, reclaim outcomes and
forwarding sources (the monitors are not kept). It found no lost, reordered
or doubly allocated record or index. The rows below are what it found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 16 18

   * - Case
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - T1
     - With ``ack_ready`` low, a close record can reach its port while its
       final acknowledgment still waits in the acknowledgment merge skid.
       The interface said the record leaves no earlier than the
       acknowledgment enters the queue.
     - wording
     - The interface now counts the skid as part of the queue, as
       ``STATUS`` already does.
     - reasoning; skid depth in ``test=ack_space`` reached 8 of 8
     - interface changed; design unchanged
   * - T2
     - With ``RETAIN_TIME`` = 0, a reclaim goes ahead although its context
       was found after the choice, when the find lies more than four
       lookups ahead of the reclaim. The interface said such a reclaim is
       dropped; the specification, the RTL and the reference model drop it
       only for a find among the four lookups ahead.
     - wording
     - The interface now gives the narrower rule. With retention on, any
       find makes the context young again, so the reclaim is dropped.
     - a directed run in the scratch copy: finds 1 to 4 headers after the
       choice let the reclaim go ahead, 5 to 8 stopped it
     - interface changed; design unchanged
   * - T3
     - The specification said reclaims take part in forwarding with an
       invalid row. In the RTL they never match, since a reclaim never marks
       its index found.
     - wording
     - Safe as built: within three slots behind a reclaim only a creation
       can name the index, and it starts from a fresh row. The
       specification now says so.
     - ``test=reclaim``, case reclaim_create
     - specification changed; design unchanged
   * - T4
     - No run created a context in an index within three slots behind the
       reclaim that freed it, a case the specification names.
     - coverage
     - New case in the bench.
     - ``test=reclaim``, case reclaim_create: four close requests on a full
       slice, each followed 2 to 5 cycles later by twelve new keys
     - passes; the case requires at least one such creation
   * - T5
     - Found by the protocol model. The second packet of a connection arrives
       first and creates the context without moving C; a close request
       retires it with P = C. The late first packet has start PSN C + 1,
       beyond P, so it reopened the context and was delivered after the
       close. In unordered mode the early packet's retransmission was then
       delivered a second time.
     - serious
     - A close request on a context whose C has not moved since its start
       takes P = C + 1 for the reopening test. The state row carries one
       more bit, set when C moves.
     - ``test=reclaim``, case reuse: the case in ordered and unordered mode,
       with a new connection at the next start PSN, and a close request
       after a delivery
     - failed on the old design (the late first packet and the resent PSN
       were delivered); passes on the new one


Release 1.1
-----------

Release 1.1 changes one rule of the free list as an ECO on release 1.0's
layout. The change was read against the interface and the specification,
run in the bench and the pipeline model, and proved at gate level against
its synthesis. The rows below are the case it mends and what that reading
found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 16 18

   * - Case
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - U1
     - With ``RETAIN_TIME`` = 0 and the reserve short, a closed context that
       headers find every few cycles has each reserve reclaim chosen for it
       dropped at the recheck and then chosen again, since the reserve takes
       the lowest reclaimable index every time. While it stays the lowest,
       no other context is reclaimed and the slice loses a header cycle in
       ten (release 1.0).
     - minor
     - A dropped reclaim sets a mark, and while it is set the reserve takes
       the lowest reclaimable index above the dropped one. One flop and the
       comparison with ``target_q`` ahead of the reserve tree, in
       ``pds_free_list``.
     - ``test=reclaim``, hot-context phase: context 5 found every third
       header while eleven contexts above it close, headers every cycle;
       pipeline model ``pipeline_found_again`` and fault
       ``pipeline_reserve_repeats``
     - failed on release 1.0 (0 reclaims, 113 header cycles lost in 1,139
       cycles); passes on release 1.1 (8 reclaims, 16 cycles lost, 2.0 a
       reclaim)
   * - U2
     - The first wording of the 1.1 rule said that the next reserve reclaim
       after a drop always lies above the dropped index. A slot refusal
       served in between ends the mark, and so does a cycle in which nothing
       above the dropped index is reclaimable, after which the reserve takes
       the lowest index again.
     - wording
     - The interface gives both ends of the mark.
     - pipeline model check "reserve reclaim after a drop not above the
       dropped index", which holds only while a context above stays
       reclaimable
     - interface changed; design unchanged


1 GHz speed grade
-----------------

The 1 GHz grade takes release 1.1's RTL, ports, registers and outlines to a
1.0 ns core clock. Its plan was read against the requirements, the release
records and the kit before any synthesis, and these rows are what that
reading found, with the run or document that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 16 18

   * - Case
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - G1
     - A path between two core registers loses the whole 176 ps at 1.0 ns,
       a port path only the inside share that its scaled budget removes.
       The top's dispatch choice (+111 ps in release 1.1) then fails by
       about 65 ps, worse than the ready inputs, and the free list, the
       hash columns and the event input are within 176 ps too.
     - serious
     - Release 1.1's routed databases were timed at 1.0 ns with the
       grade's constraints and the failing endpoints listed by class
       before any synthesis (``make baseline-1ghz``).
     - run 18; ``make classes-1ghz`` on the grade's databases (runs 19
       and 21)
     - release 1.1 at 1.0 ns: 498 slice and 1,359 flat endpoints fail,
       worst -145.3 ps; the grade: none fails
   * - G2
     - The slice's outline is fixed and the specification's 53%
       utilization is held within half a point, so about 36 um2 of cell
       area is free. The floorplan derived the slice's width from the
       synthesized area, so an unchanged flow would have moved the outline
       and the pins.
     - serious
     - The grade's settings set release 1.1's core width, and closure
       rests on synthesis at 1.0 ns and threshold-voltage choice. A wider
       slice within the die-area goals stays the fallback after three
       failed attempts.
     - utilization, floorplan and abstract checks on the grade's routed
       slice and top (``make checks-1ghz``, runs 19 to 21)
     - 53.1% in release 1.1's outline, pins and pin order; a synthesis
       at high effort gave 52.3% and was not taken
   * - G3
     - The top's IR drop scaled by power is 2.16% against its 2.2% share,
       worst at the close queue, and strengthening the bump sites or the
       M9 straps would change the chip's interface.
     - serious
     - A repair keeps the bumps and M9 and acts below them; a miss stays
       listed with its figure; the chip notes state the grade's higher
       supply current.
     - sign-off's ir check at both levels of the grade (runs 20 and 21)
     - slice 0.23%, top 2.13% (VDD) and 1.79% (VSS) against 0.3% and
       2.2%, with no repair
   * - G4
     - ``RETAIN_TIME`` counts units of 1,024 core cycles, so the default
       64 units hold a closed context 77.1 us at 850 MHz and 65.5 us at
       1 GHz. A source whose packets live 70 us would have its context
       reclaimed early and a late open packet delivered twice, and the ID
       and parameter registers are the same on both parts.
     - serious
     - The integration notes tell software to set the value for the
       grade's clock (76 units for 77 us) and the chip to tell software
       which part it has.
     - integration notes, 1 GHz speed grade
     - no test in the block, whose behaviour per cycle is unchanged
   * - G5
     - The workload gives 1,000.0 Mpps at 1 GHz only without a stall in
       its 3,000-cycle window, and send events at coalescing 1 take header
       cycles, so the line-rate claim holds without contention only.
     - moderate
     - The specification states 1,000 Mpps without contention, and the
       goal stays one header per cycle.
     - the workload at ``+period_ns=1.0`` in the grade's sign-off (runs 20
       and 21)
     - 1,000.0 Mpps and 11 cycles in the grade's sign-off


Release 2.1: spare cells
------------------------

The spare-cell plan was reviewed against the requirements, the architecture
and grade plans and the released project before any layout, hunting faults
between the plan and the design. These rows are what that review found,
with the run or check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 16 18

   * - Case
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - S1
     - The top's cells fill the 379.6 x 85 um spine and the channel ends
       lie about 75 um from it. A group reaches at most 3,200 um2 within
       40 um (Manhattan), and ten groups on a grid reach only 59 to 62 um.
     - serious
     - Two rows along the spine and groups in the channels' far halves;
       the build then needed 25 groups (two rows of eleven, two channel
       groups, one below the spine and one between the queues), since 22
       left 40.4 um on release 2.0's cells.
     - the spare inventory's reach item at the top
       (``scripts/check_spares.py``, run 22)
     - worst 38.8 um of 40 on release 2.1's routed top; 0 of 26,655
       cells beyond
   * - S2
     - The flow stitches every scan flop right after global placement, so
       spares inserted there go on chains and lose their ties; inserted
       later, the placed slice's chain check fails on 32 scan flops on no
       chain. The placement stage also clears dont_touch on every instance
       before repair.
     - serious
     - Spares go in during the placement stage, after stitching and after
       the clear; the floorplan chain check and the scan check accept
       spare flops by name and count them.
     - CI's floorplan and scan check on the placed slice with spares
       (``make ci``), the inventory's chain item, the scan check on the
       routed levels (run 22)
     - passes: 6,008 slice flops on chains and 32 spares by name, 5,665
       and 50 at the top; every spare input tied
   * - S3
     - The slice core is 11,835 um2 (118 um2 a point). Sixteen groups add
       about 0.31 points to release 2.0's 53.1%, which leaves about 6 um2
       below 53.5%, less than one build's spread.
     - serious
     - The placement stage downsizes cells with 300 ps of setup slack
       before the spares go in; utilization is recorded with and without
       spares, and without them stays at least 52.5%.
     - the utilization check with and without spares on the routed slice
       (run 22)
     - 53.3% with spares, 53.00% without (release 2.0: 53.1%)
   * - S4
     - A fix that uses a spare flop, restitches a chain or drives a
       register-file input makes a short path at FF, which a metal-only
       fix cannot repair with new hold cells, and the register port runs
       on ``clk_reg`` while all spare flops were on ``clk_core``.
     - serious
     - Each group has an HB4xp67 and an HB2xp67; in the top's group near
       the register port one flop runs on ``clk_reg``.
     - the readiness trial's hold at FF (run 23); the inventory's cell
       counts and clock item
     - the trial's endpoint kept +55.5 ps of hold at FF without a hold
       cell; 25 HB4xp67 and 25 HB2xp67 at the top, 16 of each in a slice;
       one top spare flop on ``clk_reg``
   * - S5
     - A frozen check of the base layers compares cells and fill, not
       wires, and the release 1.1 ECO's route stage swaps threshold
       voltages, adds hold cells and removes fillers, each of which the
       frozen check rejects.
     - serious
     - The trial routes only the changed nets, with no repair, swap, filler
       removal or new cell, as a stage of its own, and the copy passes the
       slice's full sign-off with the frozen table and the rule report.
     - the trial's scratch sign-off (``make spares-trial-signoff``, run 23)
     - ``SIGNOFF PASS pds_slice_1ghz_spares_trial: 29 passed``, frozen
       base layers, ports, pins, pin order and outline with 0 changes,
       rule report clean; 5 nets changed on M2 to M4
