Release build from a clean clone
================================

This run checks that the committed files alone rebuild the signed-off
design. A fresh clone of commit ``b719327``, with an empty ``build/``, ran
``make THREADS=8 signoff``: both levels from RTL to GDS, the hand-off
views with their rule report and view check, the whole sign-off of the
slice and then of the top, and the project's checks.

Result
------

The run took 20 min 48 s of wall time and ended with exit 0::

    SIGNOFF PASS pds_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pds: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    RULES PASS pds_slice (final): 0 failed, 0 open
    RULES PASS pds (eco): 0 failed, 0 open
    VIEWS PASS pds_slice: 0 failed, 0 open
    VIEWS PASS pds: 0 failed, 0 open
    checks passed

The lock check was not applicable there, since the clone stood outside the
project's usual place and found no locked limits to compare. The limits it
read are the committed ones, which the lock check of runs 10 and 11 had
found equal to the locked copies.

The routed DEF and the GDS of both levels are byte for byte those of runs
10 and 11, so the rebuild repeats exactly at 8 threads. Every sign-off
figure and every figure of the project's checks is the same as in run 11:
setup +42.3 ps (slice) and +71.0 ps (top), hold at FF +7.9 ps and +14.1 ps,
flat setup +35.6 ps and hold +7.8 ps, and flat ``clk_core`` skew of 58.3 ps
at SS and 41.6 ps at FF.

Release bars
------------

On the same build, ``signoff run --release`` judged each level again at the
release bars, where nothing may be open, another bench of the same top
does not count for coverage or mutants, and the recorded figures are
compared::

    SIGNOFF PASS pds_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pds: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

At the slice one control mutant survives the top's bench alone (a counter
held out of reset, which only the slice's own counter bench catches), so
the slice reaches 19 of 20 control mutants at the release bar, against 14
needed. The record check passed with 16 figures at the slice and 17 at the
top.

What was not checked
--------------------

The protocol and pipeline models (``make model``) are not part of
``make signoff`` and were not run here.
