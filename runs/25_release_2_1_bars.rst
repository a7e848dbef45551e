Release 2.1: release bars, releases 2.0 and 1.0 on the release build, CI
========================================================================

Run 24's build of release 2.1 (a clean clone of ``438afd1`` beside the
locked limits, ``build/`` a link to an empty cache folder, ``make signoff``
passed) was taken on with the steps that run 24 left: ``signoff run
--release`` on both of release 2.1's configurations, then ``make
signoff-2.0`` and ``make signoff-1.0``, one at a time from a script, with
the same environment. The build's code is ``cc84ee0``'s; nothing in it was
changed. Then CI was run on a clean clone of the commit that changes it.

Release bars of release 2.1
---------------------------

``signoff run signoff/pds_slice_1ghz_spares.toml --release`` started at
16:16:48 UTC, with the CI run below beside it from 16:19, and ended after
16 min 18 s::

    PASS  mutants      2 of 2 items passed, 847 s
    SIGNOFF PASS pds_slice_1ghz_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Mutants at the release bar: 30 of 30 caught (at least 85% needed) and 19
of 20 control mutants (at least 70%). The survivor is the control mutant
that releases 1.1 and 2.0 leave too: ``rst_core_n`` stuck at 1 in the
OPENED counter's reset, which the slice's counter bench and the CI proof
``tests/formal/counter_reset`` cover (README, Status). Coverage 100% of
lines and branches.

The first ``signoff run signoff/pds_1ghz_spares.toml --release`` (16:33 to
17:09, CI beside it until about 17:00) stopped in the mutant check before
any mutant ran::

    ERROR mutants      0 of 1 items passed, 692 s
            error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=reset_reg.sh: Text file busy
    SIGNOFF FAIL pds_1ghz_spares (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The sign-off command could not start its own bench script ("Text file
busy": the script was still open for writing when it was executed), under
a load of about 48 on 15 cores. Every other check passed with the figures
of run 24. ``make signoff-2.0``, which the script had begun, was stopped
after a minute (the grade's slice had been placed and its tree built), and
the top's release bar was run again alone from 17:11:12, ending after
33 min 8 s::

    PASS  mutants      2 of 2 items passed, 768 s
    SIGNOFF PASS pds_1ghz_spares: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Mutants 30 of 30 and control 20 of 20; coverage 100% of lines and
branches; setup +17.9 ps, hold +11.7 ps, 221.4 mW, as run 24. The failed
attempt's log is kept with this record's excerpt only; the command was not
changed and nothing in the design was.

Release 2.0 on the release build
--------------------------------

``make signoff-2.0`` started at 17:44:20 and ended with status 0 at
19:00:05 (75 min 44 s). It built release 2.0 in ``build/1ghz`` from the
grade's synthesis, which run 24's build had made (the slice's stages up to
its tree came from the stopped call, whose stages the new call took as
built since their inputs' content was the same), made its views, signed
off both levels and ran ``checks-1ghz``::

    SIGNOFF PASS pds_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pds_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    ABSTRACT PASS pds_slice: 0 failed, 0 open
    ABSTRACT PASS pds: 0 failed, 0 open
    RESET UNKNOWN PASS pds: 0 failed, 0 open
    SCAN PASS pds_slice: 0 failed, 0 open
    SCAN PASS pds: 0 failed, 0 open
    FLAT TIMING PASS pds (eco top, final slices): 0 failed, 0 open
    SKEW PASS pds: 0 failed, 0 open
    SLVT PASS pds_slice (final): 0 failed, 0 open
    SLVT PASS pds (eco): 0 failed, 0 open
    UTILIZATION PASS pds_slice (final): 0 failed, 0 open
    UTILIZATION PASS pds (eco): 0 failed, 0 open
    RULES PASS pds_slice (final): 0 failed, 0 open
    RULES PASS pds (eco): 0 failed, 0 open
    checks passed

Slice setup +15.2 ps, hold +8.1 ps, 46.6 mW; top setup +11.6 ps, hold
+8.5 ps, 221.1 mW; both record checks passed against the rows of
``runs/signoff.csv`` that run 22 renewed. Release 2.0's layouts at this
commit, which holds the ECO's hold-cell step-down, the register-file hang's
exclusion of spare buffers and the constraints read again on wires (all
under release 2.1's settings only), equal run 21's byte for byte:

=================================================== ================ ==========
File                                                SHA-256 (first   Same as
                                                    16)
=================================================== ================ ==========
``1ghz/pds_slice/final/pds_slice.def``              705798cca504f922 run 21
``1ghz/pds_slice/final/pds_slice.gds``              a6872e77f7d663c8 run 21
``1ghz/pds_slice/abstract/pds_slice.lef``           6b79032d29e7f7cb run 21
``1ghz/pds/eco/pds.def``                            19a4faa14db71018 run 21
``1ghz/pds/eco/pds.gds``                            9c6cb27a98ffae06 run 21
``1ghz/pds/handoff/pds.lef``                        9b1515037f77b0d7 run 21
=================================================== ================ ==========

Release 1.0 on the release build
--------------------------------

``make signoff-1.0`` started at 19:00:05 and ended with status 0 at
19:51:04 (50 min 59 s). Release 1.0's layouts were those that run 24's
``make signoff`` had rebuilt byte for byte; the target made release 1.0's
hand-off views, signed off both levels and ran the project's checks on
them::

    SIGNOFF PASS pds_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pds: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    RESET UNKNOWN PASS pds: 0 failed, 0 open
    SCAN PASS pds_slice: 0 failed, 0 open
    SCAN PASS pds: 0 failed, 0 open
    FLAT TIMING PASS pds (eco top, final slices): 0 failed, 0 open
    SKEW PASS pds: 0 failed, 0 open
    SLVT PASS pds_slice (final): 0 failed, 0 open
    SLVT PASS pds (eco): 0 failed, 0 open
    UTILIZATION PASS pds_slice (final): 0 failed, 0 open
    UTILIZATION PASS pds (eco): 0 failed, 0 open
    RULES PASS pds_slice (final): 0 failed, 0 open
    RULES PASS pds (eco): 0 failed, 0 open
    checks passed

Slice setup +23.0 ps, hold +9.6 ps, 39.6 mW; top setup +75.9 ps, hold
+11.6 ps, 189.5 mW, at 850 MHz.

So on this one clean-clone build of ``438afd1``, with the lock check in
each sign-off: releases 1.1 and 2.1 signed off (run 24), release 2.1
passed its release bars, and releases 2.0 and 1.0 signed off by their own
targets, with release 1.0's, 1.1's, 2.0's and 2.1's layouts byte for byte
those of their records.

CI
--

The last CI of the system, on ``80bda4c``, passed in 1,359 s (22 min 39 s),
over the 20 minutes. Its folder's dates in a local run of the same steps
(a clean clone of ``8f154aa``, alone on the machine) showed why: the four function runs
(testbench, coverage and mutants of releases 1.0 and 1.1 at both levels)
ran one after another in one step, 5 min 10 s, 7 min 6 s, 4 min 33 s and
5 min 49 s, 22 min 38 s in all, while the other step, holding everything
else, ended after 17 minutes.

Two changes followed. ``ci.mk`` makes each sign-off run a step of its own
(the four function runs, the grade's two benches and two early runs, the
early runs of both levels), lists the long ones first, and ``.ci/run``
runs six steps at a time. Reading the folder's dates also showed that
every make call, nested ones included, copied release 1.1's sources into
``build/eco/src`` again: the copy empties its folder, and the stamp of its
inputs stood inside it, so each later call found no stamp (the race that
cost a sign-off in run 22). The stamp now stands beside the folder
(``c47f275``).

A clean clone with both changes passed CI, with ``HOME`` empty, beside the
slice's and then the top's release bar above, in 40 min 12 s, using 12,283
CPU seconds (5.1 cores on average); ``build/eco/src`` was copied once, at
the start.

Then a clean clone of ``2a4efe8`` ran ``.ci/run`` alone on the machine
(15 cores), with ``HOME`` empty, from 19:51:12::

    ci: all steps passed
            Percent of CPU this job got: 1384%
            Elapsed (wall clock) time (h:mm:ss or m:ss): 14:09.45

It passed in 849 s (14 min 9 s), against 22 min 39 s before, using 11,758
CPU seconds, 13.8 cores on average, and at most 17.9 GB of memory in use
on the machine. The function runs ended at 19:55 to 20:05 and the last
step, the slice's early sign-off, at 20:05:21. ``build/eco/src`` was
copied once. The commits after ``2a4efe8`` change records and documents
only.
