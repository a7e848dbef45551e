Sign-off of both levels at RTL freeze
=====================================

The slice was built and signed off at commit ``f27dd4e``, and the top at
``5e8ff1a`` after an ECO stage that touches the top alone. Each was signed off
in full, the slice first and then the top, one whole run at a time, each with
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

Top
---

The first whole run of the final top failed two checks::

    FAIL  slack     setup/func/SS: -0.000255 ns (at least 0), evt_src_pdc[13] to
                    u_evt_in.stage_slice[1]$_DFF_P_/D; 1 of 12174 endpoints miss
    FAIL  ir        drop/VDD: 12.411 % (at most 2), 78.2 mV at
                    u_close_queue.u_close_queue_ram.u_macro (221.422, 143.52)
                    drop/VSS: 9.7487 % (at most 2), 61.4 mV at
                    u_ack_queue.u_ack_queue_high.u_macro (186.592, 139.68)

The flow's own timing had passed the same input path by 25 ps. The path runs
from the send-event pins through the slice-select hash to the port register,
with two hold buffers that the inputs' zero minimum delay called for. An ECO
stage on the routed database (commit ``5e8ff1a``) moved the six RVT cells on
input paths within 40 ps to LVT of the same footprint, which needs no new
wire. The flow's worst setup slack went from 25.1 to 29.1 ps and hold stayed
at 5.6 ps. The run was stopped before its DRC and made again on the ECO's
database, with this result::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 57 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 123 s
    PASS  bench        16 of 16 items passed, 125 s
    PASS  crossings    6 of 6 items passed, 126 s
    N/A   antenna      the kit has no antenna rules
    PASS  gatesim      22 of 22 items passed, 443 s
    PASS  grid         7 of 7 items passed, 446 s
    PASS  placement    4 of 4 items passed, 598 s
    PASS  power        5 of 5 items passed, 606 s
    PASS  parasitics   3 of 3 items passed, 616 s
    PASS  electrical   13 of 13 items passed, 617 s
    PASS  slack        48 of 48 items passed, 618 s
    PASS  corners      11 of 11 items passed, 619 s
    PASS  rtl          7 of 7 items passed, 623 s
    PASS  macros       15 of 15 items passed, 690 s
    PASS  mutants      2 of 2 items passed, 804 s
    PASS  lvs          7 of 7 items passed, 936 s
    FAIL  ir           0 of 2 items passed, 1114 s
            fail drop/VDD: 12.411 % (at most 2), 78.2 mV at u_close_queue.u_close_queue_ram.u_macro (221.422, 143.52)
            fail drop/VSS: 9.7487 % (at most 2), 61.4 mV at u_ack_queue.u_ack_queue_high.u_macro (186.592, 139.68)
    PASS  exceptions   3 of 3 items passed, 1412 s
    PASS  clocks       22 of 22 items passed, 1413 s
    PASS  constrained  19 of 19 items passed, 1413 s
    PASS  sdc          22 of 22 items passed, 1417 s
    PASS  routing      6 of 6 items passed, 1642 s
    PASS  drc          3 of 3 items passed, 2322 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pds (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

============================== =========================================
Figure                         Value
============================== =========================================
Setup, SS, func                +10.2 ps
Hold, SS and FF                +11.4 ps and +3.1 ps
Static IR drop                 12.4% on VDD, 9.7% on VSS (limit 2.0%)
Cells                          14,882 synthesized at the top, 104,150 over
                               all levels
Coverage                       100% of lines and branches
Mutants                        30 of 30, and 20 of 20 in control logic
DRC                            0 judged markers on 188 of 936 windows
Power, workload at SS          187.9 mW over all levels (register files at
                               their stated 1.5 mW each; an estimate)
============================== =========================================

The verdict was ``SIGNOFF FAIL pds: 28 passed; failed: ir``. The drop is
the one miss of the top's sign-off. Its row was added to the pending list
while this run was under way, after the first run had shown it, and this run
did not count it. It is worst at the spine's register files. M5 straps do cross
those macros, so the joins from M5 up to the M8 straps in the spine, one via
row with those on reserved tracks removed, are the next suspect. Its cause is
not yet found, and the top's grid is the next work.
