Surviving mutants, review of the built parts, early close request, and sign-off
===============================================================================

Run 08 left three control mutants alive: a counter reset in the slice, and at
the top the age bit of one index in slice 2 and the reopening of one index in
slice 1. Each now fails a test. A review of the four parts that the design
added beyond the plan changed three sentences of the documents and added a
bench case, and the protocol model, brought up to the context rules of the
second review, found a fault in them (``doc/design_review.rst``, T1 to T5).
The fault was mended in the RTL, both levels were built again from RTL and
signed off in full, the slice first and then the top, each with
``--record``.

Mutants and their tests
-----------------------

=============================================== ============================================
Survivor in run 08                              Test that now fails on it
=============================================== ============================================
``pds_slice_counters``: the reset loses to a    A bench of the slice alone
counter write at the same edge (the top never   (``tb/pds_slice_counter_tb.sv``) resets for
drives the write strobe into a reset of one     one edge while it writes each counter, and
edge, so the top's bench cannot show it)        reads zero back; listed as an extra bench
                                                of the slice's sign-off
``pds_free_list``: an age that keeps counting   ``test=reclaim``, case sweep: every index of
past 2, so a context closed for four or five    every slice closes just after a write of
ticks is not reclaimable                        ``RETAIN`` and is reclaimed between its
                                                fourth and sixth ticks
``pds_free_list``: a reopening that leaves the  Same case: every context closes and reopens
closed bit of one index set                     within one period, and must still be live
                                                two periods later
=============================================== ============================================

Each test was first run on a hand-made copy of the fault in a scratch build:
the slice bench reported ``counter 5: read 80000306, expected 00000000``, the
age fault a decision ``DELIVER pdc 05f`` where ``TABLE_FULL`` was due, and
the reopen fault ``NO_CONTEXT`` where ``DELIVER pdc 04a`` was due. In sign-off
all 30 and 20 mutants are caught at both levels. At the slice the design's
own bench catches 19 of the 20 control mutants, which is what binds at a
release, and the slice bench catches the twentieth.

The sweep and the new case ``reclaim_create`` lengthen the ``reclaim`` run
from 18,673 to about 42,600 cycles. Sign-off's bench check took 21.6 s of
simulation for the slice's runs and 22.2 s for the top's, against 40 s.

Early close request
-------------------

The protocol model's run ``protocol_early_close`` failed on the rules as
built. An open packet with an offset arrives ahead of the connection's first
PSN and creates the context with C one below the start PSN. A close request
then retires it with the close PSN taken as C, and the late first packet,
whose start PSN is C + 1, reopened the context and was delivered after the
close. In unordered mode the early packet, already delivered, was delivered
again on its retransmission.

A context now carries a bit in its state row that is set when C moves. A
close request on a context whose C has not moved takes C + 1 as the close
PSN for the reopening test, so the connection's own start PSN is no longer
beyond it. The final acknowledgment still carries C. The bench's case
``reuse`` gained the fault in both modes, which failed on the old RTL with
the late first packet ``DELIVER`` where ``DROP_DUP`` was due, and the
reference models and the interface (Header processing, rule 2) follow the
new rule. The slice grew by 155 cells to 24,747 and by two flops.

The acknowledgment build register now cuts its selective field from a copy
padded with zeros, which ends synthesis's warning of a read past the window.
That change alone left the synthesized netlist the same byte for byte.

Top clock pins
--------------

The slices came out 0.11 um wider, which moved the top's middle south slot
from M7 to M5. ``clk_core``'s pin landed there, and its trunk had 0.63 um of
wire below M6 where the project's check allows 0.5 um for one load pin. Each
clock port now takes the nearest pin slot on M6 or M7, so ``clk_core`` and
``clk_reg`` sit on M7 and ``clk_mac`` on M6, and the top's trunks pass. The
slice's outputs from that floorplan change were byte for byte those that
had been signed off.

Timing views of the slice
-------------------------

The slice's Liberty views are written in one session per corner, from the
constraints without ``set_driving_cell``. On the views built before the RTL
change the clock-to-output of ``dec_valid`` at the smallest load and slew
was 403.0 ps at SS, 284.4 ps at TT and 217.0 ps at FF, so the fast view
carries the fast delays.

Slice trunk stubs
-----------------

Two layout trials on the run-08 slice were judged at the routed stage and
left out. Padding every clock-tree cell by three sites after the tree moved
the stubs to seven other nets and cost 31 ps of setup (+11.5 ps against
+42.8 ps in the flow's report). Giving the trunk nets the router's priority
changed nothing. On the rebuilt slice 14 nets hold 124 of 7,114 um below M4,
ten of them roots of gated trees: six of the stash entries', whose 32 clock
gates and root buffers sit within about 15 x 10 um, and four of the free
list's location gates. Their lower-layer wire is partly pin access in those
clusters and partly vertical runs on M3. The item stays
open.

Slice
-----

Built and signed off at commit ``7ae9f56``. The verdict was ``SIGNOFF PASS
pds_slice: 27 passed``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 19 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    6 of 6 items passed, 28 s
    PASS  grid         7 of 7 items passed, 33 s
    PASS  macros       7 of 7 items passed, 44 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  crossings    2 of 2 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  parasitics   3 of 3 items passed, 88 s
    PASS  electrical   13 of 13 items passed, 88 s
    PASS  bench        15 of 15 items passed, 90 s
    PASS  slack        36 of 36 items passed, 91 s
    PASS  corners      11 of 11 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 103 s
    PASS  routing      6 of 6 items passed, 140 s
    PASS  lvs          7 of 7 items passed, 143 s
    PASS  exceptions   3 of 3 items passed, 218 s
    PASS  clocks       10 of 10 items passed, 218 s
    PASS  constrained  19 of 19 items passed, 218 s
    PASS  sdc          20 of 20 items passed, 218 s
    PASS  rtl          6 of 6 items passed, 242 s
    PASS  gatesim      24 of 24 items passed, 275 s
    PASS  drc          3 of 3 items passed, 292 s
    PASS  mutants      2 of 2 items passed, 315 s
    PASS  power        3 of 3 items passed, 336 s
    PASS  ir           2 of 2 items passed, 382 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pds_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================== =========================================
Figure                         Value
============================== =========================================
Setup, SS, func                +29.3 ps (a counter's increment)
Hold, SS and FF                +18.8 ps and +5.9 ps (scan inputs)
Static IR drop                 0.20% (limit 0.5%)
Power, workload at SS          39.8 mW (register files at their stated
                               1.5 mW each; an estimate)
Utilization                    51.7%
Cells                          24,747 synthesized, 6,007 flops
Outline                        176.53 x 71.55 um
Coverage                       100% of lines (779) and branches (198)
Mutants                        30 of 30, and 20 of 20 in control logic
============================== =========================================

Top
---

Built at commit ``30dfedc`` on the slice views above, and signed off after
the slice's PASS. The verdict was ``SIGNOFF PASS pds: 29 passed``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  crossings    6 of 6 items passed, 64 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 67 s
    PASS  bench        17 of 17 items passed, 79 s
    PASS  coverage     3 of 3 items passed, 93 s
    PASS  gatesim      24 of 24 items passed, 184 s
    PASS  grid         7 of 7 items passed, 227 s
    PASS  parasitics   3 of 3 items passed, 258 s
    PASS  electrical   13 of 13 items passed, 262 s
    PASS  placement    4 of 4 items passed, 263 s
    PASS  slack        48 of 48 items passed, 265 s
    PASS  corners      11 of 11 items passed, 265 s
    PASS  power        5 of 5 items passed, 276 s
    PASS  rtl          7 of 7 items passed, 278 s
    PASS  macros       15 of 15 items passed, 350 s
    PASS  mutants      2 of 2 items passed, 405 s
    PASS  lvs          7 of 7 items passed, 463 s
    PASS  exceptions   3 of 3 items passed, 683 s
    PASS  clocks       22 of 22 items passed, 684 s
    PASS  constrained  19 of 19 items passed, 684 s
    PASS  sdc          22 of 22 items passed, 686 s
    PASS  ir           2 of 2 items passed, 697 s
    PASS  routing      6 of 6 items passed, 846 s
    PASS  drc          3 of 3 items passed, 887 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pds: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================== =========================================
Figure                         Value
============================== =========================================
Setup, SS, func                +74.5 ps (``evt_src_pdc`` to the event
                               stage)
Hold, SS and FF                +15.5 ps and +1.5 ps (payload inputs)
Static IR drop                 1.78% on VDD, 1.65% on VSS (limit 2.0%),
                               at the close queue's register file
Power, workload at SS          189.7 mW
Cells                          15,135 synthesized at the top, 114,123
                               over all levels
Die                            378.13 x 240.57 um
Coverage                       100% of lines (1,108) and branches (342)
Mutants                        30 of 30, and 20 of 20 in control logic
============================== =========================================

Hold at FF on the payload inputs is thin: the flow's report after the ECO
stage read +0.4 ps, and sign-off +1.5 ps. Global routing of the top left
588 overflowing edges against the router's adjusted capacity, with detailed
routing clean.

Project checks
--------------

``make checks`` on the routed levels: flat timing passes at SS and FF (worst
setup +21.7 ps on ``clk_core``, worst hold +1.9 ps on ``clk_mac`` at FF), flat
``clk_core`` skew is 58.1 ps at SS and 36.9 ps at FF over 27,535 clock pins,
all 16 slice chains and 83 top chains shift their pattern, the four-state
reset run passes, SLVT is 3.3% of the slice's cells and 1.0% of the top's,
and the top's clock trunks lie on M6 and M7. The slice's trunk stubs stay
open as above.
