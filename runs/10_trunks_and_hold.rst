Slice trunks, top hold at FF, two model cases, and sign-off
===========================================================

Run 09 left two layout items: 124 um of the slice's clock trunk below M4 on
14 nets, and hold at FF on the top's payload inputs at +1.5 ps in sign-off.
Both are mended in the flow. The Makefile now builds the hand-off views of
the top, and the bench gained the two pipeline-model counterexamples that had
no case of their own. Both levels were built again
from RTL and signed off in full, the slice first and then the top, each with
``--record``.

Slice trunks
------------

The 14 nets of run 09 were of two kinds. Ten were the root nets of the
stash entries' gated trees, which run about 50 um across the slice to four
or five leaf buffers and jog on M3 here and there. Four were the short nets
from a free-list location gate to the root buffer that the tree builder put
behind it. The free list has one such gate for each of its 128 contexts,
each clocking the nine bits of the context's location, and they stand in a
few dense rows.

Trials on the routed database of run 09, judged by the project's trunk
check:

=============================================== ======== ======================
Trial                                           Nets     Wire below M4
=============================================== ======== ======================
As routed                                       14       124.0 um
Failing nets routed again, one round            6        103.0 um
Failing nets routed again, six rounds           3        92.7 um
Every trunk net routed again, four rounds       6        83.0 um
Failing nets and all nets of their cells'       3 to 8   78 to 90 um
surroundings routed again, eight rounds
=============================================== ======== ======================

Giving the rerouted nets the router's priority changed nothing. Rerouting
mended the stash roots, but the last few failures were always location
gates. Those gates now drive their nine registers directly, with no root
buffer. 113 of the 128 qualify (12 registers or fewer, and no buffer of the
tree behind them), and the tree loses 113 buffers and 113 two-pin trunk
nets. After detailed routing, trunk nets over the pin allowance are routed
again, for up to eight rounds.

The gate's size decided sign-off:

=========== ============================= ============== ======================
Gate        Clock slew at the registers   SS skew in the Trunk nets left after
            at TT (limit 60 ps)           flow's report  the reroute rounds
=========== ============================= ============== ======================
ICGx2       94 ps, 364 pins over (sign-   35.1 ps        0
            off, clocks failed)
ICGx4       55 ps (flow)                  42.4 ps        1
ICGx5       50 ps (sign-off)              43.7 ps        0
=========== ============================= ============== ======================

The ICGx2 build was signed off once at commit ``de50c25`` and failed only
on the clocks check, with those 364 pins. With ICGx5 one trunk net was over
the allowance after detailed routing and none after one reroute round. The
trunk check now passes with 51 of 6,834 um below M4, all of it within the
pin allowance, and the pending row is gone.

The same build showed a delay cell, put in by the last hold repair on
global routes, driving 54 um of wire to two hash register files at 507 ps
of slew against the limit of 320. Design and hold repair now take one more
turn each on global routes, and the slew check of every stage is clean.

Top hold at FF
--------------

The top's hold repair on global routes reached +19.9 ps, but the extracted
layout read +0.4 ps on the payload inputs at FF (``pld_in`` to
``west_stage``): 29 endpoints under 10 ps, all from payload ports. A new
step of the ECO stage repairs hold on the extracted parasitics with the
standing cells locked, places only the new delay cells, and routes again the
nets they split. With a margin of 5 ps it added 171 cells and the flow's
report went from +0.4 to +13.4 ps, with setup at +39.3 ps (156 cells and
+13.3 ps after the routing change below, with setup at +56.4 ps). A margin of 10 ps
had added 724 cells on run 09's top, since the repair takes every path it
mends well past its margin.

Hand-off
--------

``make handoff`` now writes what chip integration takes into
``build/pds/handoff``: the top's GDS, its LEF abstract, its timing model at
SS, TT and FF, each mode's constraints with the port budgets resolved to
named register clock pins, the netlists, parasitics and views of both
levels, and the rule report of both routed databases. The top's LEF closes
M1 to M8 but for a band of 0.2 um along the edges for the pins and a
corridor of 0.096 um on every reserved M6 and M7 track, and leaves the M9
supply straps open. The models read the delays of their own corner (the
``dec_valid`` clock-to-output arc starts at 610 ps at SS, 444 ps at TT and
349 ps at FF), since each is written in a session of its own from the
constraints without port drivers. The top's common constraints gained the
same switch as the slice's for that, which changes nothing in the flow's
own runs, and the top was signed off again at commit ``00b2a67`` with the
same figures. The rule report shows no violation at either level.

Model cases
-----------

``pipeline_find_keeps_age`` and ``pipeline_recheck_blind`` now have case
files and bench cases in ``test=cases`` (``model/murphi/FINDINGS.rst``).
Each fails on its fault made by hand in ``pds_free_list`` in a scratch copy,
and before these cases no run caught the recheck fault. The ``cases`` run
grew from 15 to 32 us of simulated time.

Slice
-----

Built and signed off at commit ``91bd539``, and again at ``d2b31f2`` (below)
once the GDS stream had lost its dates, with the same DEF and figures. The
verdict was ``SIGNOFF PASS pds_slice: 27 passed``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 20 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    6 of 6 items passed, 27 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  macros       7 of 7 items passed, 39 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  crossings    2 of 2 items passed, 61 s
    PASS  parasitics   3 of 3 items passed, 79 s
    PASS  electrical   13 of 13 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  corners      11 of 11 items passed, 80 s
    PASS  slack        36 of 36 items passed, 82 s
    PASS  bench        15 of 15 items passed, 82 s
    PASS  coverage     3 of 3 items passed, 83 s
    PASS  routing      6 of 6 items passed, 133 s
    PASS  lvs          7 of 7 items passed, 134 s
    PASS  rtl          6 of 6 items passed, 161 s
    PASS  exceptions   3 of 3 items passed, 186 s
    PASS  clocks       10 of 10 items passed, 187 s
    PASS  constrained  19 of 19 items passed, 187 s
    PASS  sdc          20 of 20 items passed, 187 s
    PASS  gatesim      24 of 24 items passed, 246 s
    PASS  drc          3 of 3 items passed, 258 s
    PASS  power        3 of 3 items passed, 260 s
    PASS  mutants      2 of 2 items passed, 280 s
    PASS  ir           2 of 2 items passed, 303 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pds_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================== =========================================
Figure                         Value
============================== =========================================
Setup, SS, func                +42.3 ps (``read_q`` of the update stage)
Hold, SS and FF                +26.2 ps and +7.9 ps (scan inputs)
Clock slew at TT               50.2 ps (limit 60 ps)
Static IR drop                 0.20% (limit 0.5%)
Power, workload at SS          39.8 mW (register files at their stated
                               1.5 mW each; an estimate)
Cells                          24,747 synthesized, 6,007 flops
Outline                        176.53 x 71.55 um
Coverage                       100% of lines (779) and branches (198)
Mutants                        30 of 30, and 20 of 20 in control logic
============================== =========================================

Top
---

The top was signed off four times in this run, each after a PASS of the
slice:

=========== ======================================= ======= ==================
Commit      Change                                  Verdict Setup, hold at FF
=========== ======================================= ======= ==================
``91bd539`` the slice above, hold ECO               PASS    +54.4, +12.2 ps
``00b2a67`` switch for the hand-off timing model    PASS    +54.4, +12.2 ps
``7093891`` a tenth of M6 and M7 kept in hand in    FAIL    +71.0, +14.1 ps
            global routing (levels failed)
``d2b31f2`` GDS stream without dates                PASS    +71.0, +14.1 ps
=========== ======================================= ======= ==================

Global routing of the top had kept a quarter of every layer in hand. On M6
and M7 the reserved tracks and the supply stacks already stand as
obstructions, and the spine centre showed 641 overflowing gcell edges, 446
of them on M6, while detailed routing ended clean. With a tenth on M6 and
M7 the count fell to 174 (70 on M6), setup in the flow's report rose from
+39.3 to +56.4 ps, and detailed routing stayed clean. A twentieth gave the
same routes.

That change rebuilt the slice from its settings file, with the same DEF, but
its GDS was streamed again with new dates, and the top's sign-off at
``7093891`` failed its levels check: no run of the slice had judged that
GDS. The GDS is now written without dates, so it repeats byte for byte, and
both levels were signed off again at ``d2b31f2``. The verdict of the last
run was ``SIGNOFF PASS pds: 29 passed``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  crossings    6 of 6 items passed, 61 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 64 s
    PASS  bench        17 of 17 items passed, 80 s
    PASS  coverage     3 of 3 items passed, 91 s
    PASS  placement    4 of 4 items passed, 160 s
    PASS  gatesim      24 of 24 items passed, 170 s
    PASS  grid         7 of 7 items passed, 233 s
    PASS  rtl          7 of 7 items passed, 264 s
    PASS  power        5 of 5 items passed, 265 s
    PASS  electrical   13 of 13 items passed, 281 s
    PASS  parasitics   3 of 3 items passed, 282 s
    PASS  corners      11 of 11 items passed, 282 s
    PASS  slack        48 of 48 items passed, 287 s
    PASS  macros       15 of 15 items passed, 393 s
    PASS  mutants      2 of 2 items passed, 394 s
    PASS  lvs          7 of 7 items passed, 426 s
    PASS  ir           2 of 2 items passed, 539 s
    PASS  exceptions   3 of 3 items passed, 607 s
    PASS  clocks       22 of 22 items passed, 607 s
    PASS  constrained  19 of 19 items passed, 607 s
    PASS  sdc          22 of 22 items passed, 612 s
    PASS  routing      6 of 6 items passed, 659 s
    PASS  drc          3 of 3 items passed, 707 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pds: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================== =========================================
Figure                         Value
============================== =========================================
Setup, SS, func                +71.0 ps (``ack_ready`` to an
                               acknowledgment-queue register file)
Hold, SS and FF                +32.4 ps and +14.1 ps (payload inputs)
Static IR drop                 1.79% on VDD, 1.65% on VSS (limit 2.0%),
                               at the close queue's register file
Power, workload at SS          190.1 mW
Cells                          15,135 synthesized at the top, 114,123
                               over all levels
Die                            378.13 x 240.57 um
Coverage                       100% of lines (1,108) and branches (342)
Mutants                        30 of 30, and 20 of 20 in control logic
============================== =========================================

At ``91bd539`` setup at the top had fallen from +74.5 to +54.4 ps, with
``cls_ready`` into the close queue's read pointer as the worst path, and the
flow's worst path, ``ack_ready`` into the acknowledgment queue's register
files, carried three delay cells from hold repair on global routes and one
from the ECO. With the global-routing change setup came back to +71.0 ps on
that path. The cause of the earlier loss was not traced further.

Project checks
--------------

``make checks`` on the routed levels of ``d2b31f2`` passes: flat timing at
SS and FF (worst setup +35.6 ps on ``clk_core``, worst hold +7.8 ps on
``clk_core`` at FF at a stash scan input in slice 1, and +14.9 ps on
``clk_mac`` at FF), flat ``clk_core`` skew of 58.3 ps at SS and 41.6 ps at FF
over 27,535 clock pins, all 16 slice chains and 83 top chains, the
four-state reset run, SLVT at 2.4% of the slice's cells and 5.0% of the
top's, slice utilization at 51.6%, channels of 11.63 um, and clock trunks
on their layers at both levels (slice 51 of 6,834 um and top 40 of 6,335 um
below them, all within the pin allowance). ``make handoff`` writes its rule
report with no violation at either level. Nothing is pending.
