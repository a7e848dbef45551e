Sign-off of both levels at RTL freeze
=====================================

Both levels were built from commit ``f27dd4e`` and signed off in full, the
slice first and then the top, one whole run at a time, each with
``--record`` so that ``runs/signoff.csv`` holds its figures. The runs
before this one had found the gate-level reset fault, the workload's register
clock, the shift-enable slew at the top (23 pins at 0.335 ns against
0.32 ns, mended by a tree of 16 loads a buffer) and bump points left from the
old die.

Slice
-----

The verdict was ``SIGNOFF PASS pds_slice: 27 passed``. The checks, in the
order they finished::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    6 of 6 items passed, 70 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 149 s
    PASS  lvs          7 of 7 items passed, 204 s
    PASS  grid         7 of 7 items passed, 436 s
    PASS  parasitics   3 of 3 items passed, 510 s
    PASS  electrical   13 of 13 items passed, 510 s
    PASS  slack        36 of 36 items passed, 511 s
    PASS  corners      11 of 11 items passed, 511 s
    PASS  placement    4 of 4 items passed, 542 s
    PASS  crossings    2 of 2 items passed, 581 s
    PASS  routing      6 of 6 items passed, 683 s
    PASS  macros       7 of 7 items passed, 760 s
    PASS  bench        14 of 14 items passed, 775 s
    PASS  exceptions   3 of 3 items passed, 801 s
    PASS  constrained  19 of 19 items passed, 801 s
    PASS  clocks       10 of 10 items passed, 801 s
    PASS  sdc          20 of 20 items passed, 802 s
    PASS  power        3 of 3 items passed, 824 s
    PASS  coverage     3 of 3 items passed, 870 s
    PASS  rtl          6 of 6 items passed, 894 s
    PASS  ir           2 of 2 items passed, 1069 s
    PASS  gatesim      22 of 22 items passed, 1132 s
    PASS  drc          3 of 3 items passed, 1201 s
    PASS  mutants      2 of 2 items passed, 1257 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared

============================== =========================================
Figure                         Value
============================== =========================================
Setup, SS, func                +29.5 ps
Hold, SS and FF                +30.9 ps and +8.8 ps
Setup, SS, shift               +5,591 ps
Clock skew and latency         36.3 ps, 252.5 ps mean
Clock slew at TT               47.0 ps (limit 60)
Static IR drop                 0.20% (limit 0.5%)
Power, workload at SS          39.2 mW (register files at their stated
                               1.5 mW each; an estimate)
Utilization                    52.5%
Cells                          22,317 synthesized, 28,471 placed
Coverage                       100% of lines and branches
Mutants                        29 of 30, and 19 of 20 in control logic
DRC                            0 judged markers on 36 of 126 windows
============================== =========================================

The two surviving mutants are a branch of the upper run's prefix that shows
only with the first missing PSN at ring positions 28 to 31 and 32 to 35
received, and a counter write during reset, which the top cannot make
because the register block's write strobe is held in reset on the same
edges. Paths through the register files rest on their typical-only views.
