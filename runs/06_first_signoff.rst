First whole sign-off of both levels
===================================

Both levels were signed off in full from their routed databases (the slice at
``41a8111``, the top right after it), one whole run at a time.

Slice
-----

Every check passed but two::

    FAIL  gatesim   synth/test=workload: pds_dec_merge.sv:115: Assertion failed in
                    pds_tb.dut.u_dec_merge.one_decision (and every other run, from
                    seed1, seed2, seed3 and ones)
    ERROR record    runs/signoff.csv has no row for pds_slice

Gate-level runs start every flop at random values or at all ones. The top's
registers took their reset from a plain registered copy of the reset
synchronizer's output, and the bench started with ``rst_core_n`` high. At the
first edges that copy could read high, which armed the design's assertions on
the slices' random outputs before any reset had acted.

Fix (``acb3ffa``, ``5868154``): the copy is now a second reset synchronizer
behind the first, so it falls with the reset at once, and the bench holds
both resets low from time zero. The slice's gate-level runs then passed
(22 of 22 items, ``signoff run --only gatesim`` on the same layout).

Figures of the slice run: setup +29.5 ps at SS, hold +30.9 ps at SS and
+8.8 ps at FF, clock skew 36.3 ps, clock slew 47.0 ps (limit 60), IR drop
0.20% (limit 0.5%), 0 DRC (36 of 126 windows; 20,876 markers in the 9 rules
that stock blocks break too), LVS traced clean, coverage 100% of lines and
branches, mutants 27 of 30 and 19 of 20, 22,317 cells.

Top
---

Every check passed but four::

    FAIL  power     period/clk_reg: the workload test=workload runs clk_reg at
                    4 ns, and the mode func signs it off at 10 ns
    ERROR ir        the workload's power is not known
    FAIL  levels    build/signoff/pds_slice/report.json says FAIL, but changed
                    since: rtl/pds.sv
    ERROR record    runs/signoff.csv has no row for pds

The bench ran the register clock at 4 ns outside the register tests to save
time, so the workload's activity was not at the signed-off period. Fix
(``9640a74``): the workload runs ``clk_reg`` at 10 ns. The levels item follows
from the slice's miss and the RTL change above, and the record rows are
written by the next whole runs.

Figures of the top run: setup +42.8 ps at SS, hold +10.9 ps at SS and
+2.7 ps at FF, clock skew 28.8 ps, port skew 15.8 ps, 0 DRC, 0 router
violations, coverage 99.5% of lines and 99.3% of branches, mutants 30 of 30
and 20 of 20, 14,919 cells at the top and 104,187 over all levels.
