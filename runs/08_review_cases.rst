Review cases, new power grid and sign-off of both levels
========================================================

A second review of the plan raised six cases (``doc/design_review.rst``,
S1 to S6). Four of them changed the context rules: a closed context now
reopens in place for a new connection that reuses its PDC identifier, is
retained for the time in the new ``RETAIN`` register before it may be
reclaimed, and is reclaimed ahead of need to keep eight indices free or to
free a refused key's slot. The register port now takes its request words on
``clk_reg`` and resets its registers from a copy whose assertion is
synchronous. The acknowledgment merge needed no change. The RTL changed in
commits ``37f2083`` to ``72c5ca8``, and the bench gained the directed cases
(one new run, ``reclaim``, and additions to ``ack_space``, ``reset_reg``,
``selective`` and others).

The top's power grid was rebuilt for the static drop that run 07 left open,
and both levels were built again from RTL and signed off in full, the slice
first and then the top, each with ``--record``.

Cause of the top's drop
-----------------------

Sign-off's analysis feeds each slice and register file at the centres of its
pin shapes. The static analysis was repeated outside sign-off on the routed
top with sign-off's own per-instance power and bump sources, with one grid
change at a time. The first grid's stacks from M5 to M8 had one cut on each
of V5, V6 and V7 (28 ohm a stack), and only three such stacks stood over the
close queue's register file, which draws about 10 mA. That, not the M5 straps,
made the 12.4%.

================================================= =========== ===========
Grid, on run 07's routed top                      VDD drop    VSS drop
================================================= =========== ===========
Run 07: M8 and M9 every 25.6 um, one-cut stacks   12.41%      9.75%
M8 and M9 every 12.8 um                           7.67%       6.04%
Every 6.4 um, stacks two cut rows high            2.55%       2.36%
Every 3.2 um (0.96 to 1.0 um wide), two rows      1.69%       1.34%
As built (spine stacks thinned, three rows on the
slice pins, dense over the register files), on
the rebuilt top                                   1.68%       1.50%
================================================= =========== ===========

Stacks every 3.2 um everywhere raised the global router's overflow in the
spine from about 200 to over 1,000 edges, since each stack takes its M6
track. The grid as built keeps the stacks of one M8 strap in four in the
spine and all of them over the register files and on the slices' pins. Two
faults of the first attempts were found on the way and mended: M8 straps
beside the slices' pin edges drew the spine's M5 straps onto the slices' pins
(a halo on the slices' grid keeps them 2 um back), and M8 and M9 straps
1.0 um wide need 1.0 um of spacing (0.96 um needs 0.5 um). The slices had
also grown, which moved the top's register files to x positions where no M5
track crossed their edge pins far enough in, and detailed routing left 420
to 480 violations at those pins. The top's macros are now placed, as the
slice's are, where an M5 track crosses every pin edge at least 30 nm in.

Slice
-----

The verdict was ``SIGNOFF PASS pds_slice: 27 passed``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 47 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  structure    6 of 6 items passed, 60 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  macros       7 of 7 items passed, 71 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  coverage     3 of 3 items passed, 129 s
    PASS  crossings    2 of 2 items passed, 136 s
    PASS  bench        15 of 15 items passed, 136 s
    PASS  equiv        6 of 6 items passed, 147 s
    PASS  parasitics   3 of 3 items passed, 189 s
    PASS  electrical   13 of 13 items passed, 189 s
    PASS  slack        36 of 36 items passed, 200 s
    PASS  corners      11 of 11 items passed, 200 s
    PASS  lvs          7 of 7 items passed, 294 s
    PASS  routing      6 of 6 items passed, 303 s
    PASS  rtl          6 of 6 items passed, 432 s
    PASS  exceptions   3 of 3 items passed, 446 s
    PASS  constrained  19 of 19 items passed, 446 s
    PASS  clocks       10 of 10 items passed, 446 s
    PASS  sdc          20 of 20 items passed, 447 s
    PASS  gatesim      24 of 24 items passed, 511 s
    PASS  drc          3 of 3 items passed, 608 s
    PASS  power        3 of 3 items passed, 621 s
    PASS  mutants      2 of 2 items passed, 629 s
    PASS  ir           2 of 2 items passed, 709 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pds_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================== =========================================
Figure                         Value
============================== =========================================
Setup, SS, func                +49.1 ps
Hold, SS and FF                +18.3 ps and +6.6 ps
Setup, SS, shift               +5,599 ps
Clock latency, SS              246.2 ps mean, port skew 10.2 ps
Clock slew at TT               38.0 ps (limit 60)
Static IR drop                 0.20% (limit 0.5%)
Power, workload at SS          39.7 mW (register files at their stated
                               1.5 mW each; an estimate)
Utilization                    51.7%
Cells                          24,592 synthesized
Outline                        176.42 x 71.55 um
Coverage                       100% of lines (770) and branches (199)
Mutants                        30 of 30, and 19 of 20 in control logic
DRC                            0 judged markers
============================== =========================================

The surviving control mutant holds a counter's reset in
``pds_slice_counters`` at 1, where a later reset-to-zero assignment seems to
override the mutated write; it was not proved equivalent.

Top
---

The top was built on the same commit and signed off after the slice's PASS,
which its ``levels`` check reads. The verdict was ``SIGNOFF PASS pds: 29
passed``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  bench        17 of 17 items passed, 131 s
    PASS  crossings    6 of 6 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 135 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 298 s
    PASS  gatesim      24 of 24 items passed, 321 s
    PASS  rtl          7 of 7 items passed, 339 s
    PASS  grid         7 of 7 items passed, 496 s
    PASS  parasitics   3 of 3 items passed, 542 s
    PASS  electrical   13 of 13 items passed, 555 s
    PASS  slack        48 of 48 items passed, 556 s
    PASS  corners      11 of 11 items passed, 559 s
    PASS  power        5 of 5 items passed, 563 s
    PASS  mutants      2 of 2 items passed, 786 s
    PASS  lvs          7 of 7 items passed, 923 s
    PASS  macros       15 of 15 items passed, 954 s
    PASS  ir           2 of 2 items passed, 1076 s
    PASS  exceptions   3 of 3 items passed, 1295 s
    PASS  clocks       22 of 22 items passed, 1295 s
    PASS  constrained  19 of 19 items passed, 1296 s
    PASS  sdc          22 of 22 items passed, 1302 s
    PASS  routing      6 of 6 items passed, 1465 s
    PASS  drc          3 of 3 items passed, 1711 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pds: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================== =========================================
Figure                         Value
============================== =========================================
Setup, SS, func                +37.7 ps (``cls_ready`` to the close
                               queue's read enable)
Hold, SS and FF                +15.3 ps and +6.4 ps (payload inputs)
Port skew, SS, clk_core        14.6 ps (limit 58.8)
Static IR drop                 1.78% on VDD, 1.65% on VSS (limit 2.0%),
                               at the close queue's register file
Power, workload at SS          189.1 mW
Cells                          15,135 synthesized at the top, 113,503
                               over all levels
Die                            378.02 x 240.57 um
Coverage                       100% of lines (1,099) and branches (343)
Mutants                        30 of 30, and 18 of 20 in control logic
DRC                            0 judged markers on 190 of 950 windows
============================== =========================================

The flow's own reports on the routed top read +29.9 ps of setup and +3.7 ps
of hold after the ECO stage, and global routing left 814 overflowing edges
against the router's adjusted capacity, with the routability check on the
real tracks passed and detailed routing clean. The two surviving control
mutants are an age bit of one index in slice 2 and a reopening of one index
in slice 1; checks 3T to 4T after a retirement and a reopen sweep in slice 1
would catch them.

Project checks
--------------

``make checks`` on the routed levels: flat timing through the slices passes
at SS and FF (worst setup +20.9 ps on ``clk_core``, worst hold +4.6 ps on
``clk_mac``), flat ``clk_core`` skew is 60.7 ps at SS and 44.1 ps at FF over
27,527 clock pins, all 16 slice chains and 83 top chains shift their pattern,
the four-state reset run passes, the floorplan check passes with every
synchronizer's second stage behind its first on the chain, and the top's
clock trunks lie on M6 and M7. The slice's trunk stubs stay open: 80 of
7,021 um of ``clk_core`` trunk wire drops below M4 near gated-clock pins.
The flat timing check had counted the top's ECO stage as a stage without a
clock tree and timed ideal clocks; it now propagates them.

Not checked
-----------

The Murphi models of the protocol and the slice pipeline were not updated for
the new context rules and were not rerun. Timing and power through the
register files rest on their typical-only views.
