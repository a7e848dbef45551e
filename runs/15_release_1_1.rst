Run 15: release 1.1 ECO
=======================

Release 1.1 mends the reclaim re-choice at ``RETAIN_TIME`` = 0 as an ECO on
release 1.0's routed layouts. Release 1.0's databases were rebuilt from the
frozen sources (unchanged, byte for byte as run 13), and the ECO ran on them
at 8 threads. The layouts signed off here are those of commit ``0f63086``.

Failing test first
------------------

The bench gained a hot-context phase at the end of ``test=reclaim``: slice
0 is filled with ``RETAIN_TIME`` = 0, context 5 closes and a duplicate
header finds it every third header, eleven contexts above it close while
headers go to slice 0 every cycle, and ``RECLAIMED`` is read through the
register port. The phase asserts at least 8 reclaims and at most two lost
header cycles for each, since each dropped try on context 5 is followed by
a reclaim above it, and each try costs one header cycle. On release 1.0 it
fails::

    hot_reclaim: 0 reclaims completed and 113 header cycles lost in 1139 cycles, 1025 headers
    MISMATCH edge 1540: hot reclaim: 0 reclaims completed with 113 header cycles lost while context 5 was found every third header; the rule gives at least 8, with at most 2 lost cycles each

================================ =============== ===============
Hot-context phase                Release 1.0     Release 1.1
================================ =============== ===============
Reclaims completed               0               8
Header cycles lost               113             16
``FIGURE reclaim_lost_cycles``   113.0           2.0
``FIGURE reclaim_header_mpps``   765.2           837.6
================================ =============== ===============

Every other run of the bench passes on both releases with the new bench.

The change
----------

A dropped reclaim sets ``dropped_q`` in ``pds_free_list``, and while it is
set the reserve candidate is the lowest reclaimable index above
``target_q``. The first version cleared the mark from the reserve tree's
own output, which put the whole 128-bit tree and the comparison in front of
the new flop: on the edited layout, before repair, the path from
``target_q`` to ``dropped_q`` missed by 317.7 ps with 22 levels, and repair
left it at -474.6 ps. The mark now clears from the registered candidate
(``reserve_any``), a cycle later, and the fallback to the lowest index
comes two cycles after nothing above is reclaimable. Synthesis with 1.0's
settings gives 24,928 cells a slice against 24,747, with 6,008 flops.

The reference model in the bench, the Python reference model (two new
tests, one failing on the 1.0 model) and the Murphi pipeline model follow
the change (``eco/release_1.1.patch``). The pipeline model has a new check,
"reserve reclaim after a drop not above the dropped index", a progress
property for a context found every other cycle (``pipeline_found_again``,
``pipeline_found_again_three``) and a fault that restores the 1.0 choice
(``pipeline_reserve_repeats``).

ECO stages
----------

The gate-level difference (``flow/util/eco_patch.py``) found 8 register
inputs whose function changed, ``reserve_any`` and ``reserve_index[6:0]``::

    sinks changed 8, cells added 454, registers added 1, pins reconnected 8, cells removed 202

What the edit and route stages met, in order:

- **New cells left locked.** The first repair locked every placed cell,
  the new ones too, and could only add 4 buffers. Only standing cells are
  locked now.
- **Loads on ``target_q``.** The new comparison hangs 128 loads on the nets
  of ``target_q``, which also feed the recheck and the count of free
  indices. Repair then left 1.0's path from ``target_q`` to
  ``free_count[7]`` at -81.9 ps. A standing net that feeds three or more
  new cells now feeds them through one new buffer (17 buffers).
- **Standing cells changed.** With only a placement lock, repair resized
  356 cells (standing ones among them) and removed 23 buffers. Standing
  cells are now untouchable for the first repair, which met setup on the
  new cells alone; a second pass may only swap threshold voltage in the
  same footprint, and no buffer is removed. It changed no standing cell.
- **Crowded new cells.** Placed at the centre of their connections and
  legalized, the new cone's trees fell together at about (105, 31) um, and
  detailed routing left 10,024 violations (5,095 after six rounds), most
  of them "an obstruction takes the tracks". The new cells are now spread
  by incremental global placement to the flow's density with every standing
  cell locked: 0 violations.
- **Hold padding.** Hold repair at a margin of 0 still inserted 70 hold
  buffers at ends that met hold. It now repairs only ends that miss, and
  none did.

=================================== ============= =============
Slice                               Release 1.0   Release 1.1
=================================== ============= =============
Cells placed (no taps or fill)      30,879        31,169
Flops                               6,007         6,008
Cells added / removed by the ECO    n/a           492 / 202
Standing cells moved / resized      n/a           0 / 0
Nets rerouted                       n/a           1,979
Setup at SS (sign-off)              +23.0 ps      +22.2 ps
Hold at FF (sign-off)               +9.6 ps       +9.3 ps
Clock slew at TT                    48.2 ps       49.3 ps
Utilization (routed)                53.0%         53.2%
Power (workload)                    39.64 mW      39.66 mW
Static IR drop                      0.20%         0.20%
Router violations                   0             0
=================================== ============= =============

The 492 added cells are the 454 of the patch, the new scan flop and 37
repair buffers. The new flop sits on clock leaf ``clknet_leaf_55_clk_core``
and in the chain of ``stash_index[5]``, just ahead of it, so one slice
chain has 377 flops.

The slice's LEF abstract keeps 1.0's outline, 453 pins and every
obstruction on M1 to M5 (``ABSTRACT PASS pds_slice``). Its implant shapes
differ (RVTN 2,113 against 1,991, LVTN 1,287 against 1,225, SLVTN 352
against 280), since the abstract lists the threshold-voltage implants of
the cells beneath, and the ECO changed cells; the top does not route on
those layers.

Sign-off
--------

::

    SIGNOFF PASS pds_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
        PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 202 changes
        goals: bench_reclaim_lost_cycles = 2 (2.0 at most); cells_added = 492, cells_removed = 202,
               cells_resized = 0, cells_moved = 0, nets_rerouted = 1979, with no bound
    SIGNOFF OPEN pds_eco: 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
        ERROR frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself
        PASS  levels       1 of 1 items passed

The record check was not applicable since these runs wrote the ECO's rows
of ``runs/signoff.csv`` (``--record``). The top keeps release 1.0's layout,
so its DEF equals the frozen start byte for byte and sign-off's frozen check
stops before comparing. That item is pending with a reason starting
"tool:", and ``make check-eco-top-layout`` compares the two DEFs::

    PASS  top layout: build/eco/pds/final/pds.def equals release 1.0's build/pds/eco/pds.def byte for byte

Given a copy of the DEF with one coordinate changed, it failed as it
should::

    FAIL  top layout: /tmp/eco_top_bad/pds.def differs from release 1.0's build/pds/eco/pds.def

The project's checks on the ECO's databases (``make checks-eco``)::

    SCAN PASS pds_slice: 16 of 16 chains (367 to 377 flops)
    SCAN PASS pds: 83 of 83 chains (77 to 377 flops)
    FLAT TIMING PASS pds (final top, final slices): setup +30.7 ps, hold +9.6 ps at FF
    SKEW PASS pds: 62.7 ps at SS and 40.5 ps at FF over 27,539 clock pins
    RESET UNKNOWN PASS pds
    SLVT PASS pds_slice 1.3%, pds 2.8%
    UTILIZATION PASS pds_slice 53.2%, pds channels 11.88 um
    RULES PASS pds_slice (final), RULES PASS pds (final)

``make handoff`` built release 1.1's views with ``RULES PASS`` and ``VIEWS
PASS`` at both levels.

Models
------

``make eco-model -j 2`` ran the patched copy's 21 Murphi models, two at a
time with 4 threads each, in 25 min 54 s with their compilation: every one
ends "No error found", the new ``pipeline_found_again`` (117,252 states, 1
s) and ``pipeline_found_again_three`` (3,676,859 states, 43 s) among them.
The largest is ``pipeline_early_reopen`` (9,480,547 states, 122 s), well
within the 300 s limit.

``make model-mutant`` had never run before. It ran once on release 1.0's
models (19 faults, 7 min 45 s) and once on the patched copy's (``make
eco-model-mutant``, 20 faults, 10 min 22 s), both with their compilation.
Every fault is caught with an error, none by the time limit:

============================== ====================================================
Fault                          Caught by (release 1.0 and 1.1 alike)
============================== ====================================================
protocol_retire_deletes_hash   invariant "one context per connection"
protocol_reclaim_retained      invariant "one context per connection"
protocol_wide_sender           assertion "PSN beyond the receive window"
protocol_reopen_any            invariant "one context per connection"
protocol_close_unmoved         invariant "one context per connection"
protocol_no_gap                liveness "last connection can finish"
pipeline_no_d2_forwarding      assertion "state row differs from the reference"
                               (1.0), "hit on an invalid row" (1.1)
pipeline_no_d1_compare         assertion "decision differs from the reference"
pipeline_reclaim_not_compared  assertion "hit on an invalid row"
pipeline_create_forwards       assertion "hit on an invalid row"
pipeline_reopen_any            assertion "context reopened by a packet of its own
                               connection"
pipeline_reopen_stays_closed   invariant "tables equal the reference when the
                               pipeline is empty"
pipeline_reclaim_young         assertion "reclaim of a retained context"
pipeline_find_keeps_age        assertion "reclaim of a retained context"
pipeline_recheck_blind         assertion "reclaim of a retained context"
pipeline_refusal_open_holder   liveness "a refused key with a closed candidate
                               gets a context"
pipeline_two_reclaims          invariant "one reclaim in flight"
pipeline_no_reserve            liveness "pipeline drains and owed reclaims are
                               served"
pipeline_close_unmoved         assertion "context reopened by a packet of its own
                               connection"
pipeline_reserve_repeats (1.1) assertion "reserve reclaim after a drop not above
                               the dropped index", 21,873 states
============================== ====================================================

With 4 threads the first error a search meets can differ from run to run,
which is why ``pipeline_no_d2_forwarding`` names another assertion in each
release.

The control mutant that survives at the release bar
---------------------------------------------------

At the release bar, control mutant 109 of the slice survives the top's
bench (19 of 20 caught, 70% needed). It is not a lost counter reset: it
lets a register write to counter 5 (``OPENED``) win over the reset at the
same edge, which shows only if that edge is the reset's last. In the top,
each slice's reset comes through two chained reset synchronizers (at least
four edges), and the counter write strobe comes from a register on that
same reset, so a write can meet only the first edge of a slice reset. A
test at the top's pins therefore cannot catch it. ``tests/formal/counter_reset``
proves this over the top's reset and register path with free clocks (PDR,
unbounded, under a second), a cover shows that a write during a slice reset
is reached, and a control on the raw reset pin fails. CI runs all three
(``ci-proofs``). The slice's own counter bench catches the mutant.
