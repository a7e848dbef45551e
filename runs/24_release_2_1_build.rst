Release 2.1 build
=================

The release candidate is commit ``438afd1``, whose code is that of
``cc84ee0`` (the commits after it change records and documents only). It
was cloned afresh into a folder beside the locked limits, with ``build/`` a
link to an empty cache folder, and built with the README's command, ``make
signoff``, at its default of 4 threads (the grade's and release 2.1's
layouts at their own 8), with the readiness trial's sign-off (run 23)
running beside it for its first 16 minutes. The script then meant to run ``signoff run --release`` on release
2.1's configurations, ``make signoff-2.0`` and ``make signoff-1.0`` on the
same build.

``make signoff``
----------------

Started at 12:58:52 UTC. Release 1.0's levels were rebuilt from RTL,
release 1.1's ECO ran on them and both its levels were signed off with the
checks on its databases; then release 2.1 was built (the grade's synthesis
and both levels with spares) and both its levels were signed off with the
checks on its databases, the spare inventory and the abstracts::

    SIGNOFF PASS pds_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pds_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  top layout: build/eco/pds/final/pds.def equals release 1.0's build/pds/eco/pds.def byte for byte
    checks passed
    SIGNOFF PASS pds_slice_1ghz_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pds_1ghz_spares: 30 passed; not applicable: frozen, antenna, rebuilt, faults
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
    SPARES PASS pds_slice (final): 0 failed, 0 open
    SPARES PASS pds (eco): 0 failed, 0 open

``make signoff`` ended with status 0 at 15:29:25 UTC, 2 h 30 min 33 s
after it started. Release 2.1's figures equal run 22's: slice setup
+24.7 ps and hold +7.6 ps, top setup +17.9 ps and hold +11.7 ps, 46.6 mW
and 221.4 mW at SS, 1,000 Mpps and 11 cycles. Release 1.1's equal run 21's:
slice +22.2 ps, top +75.9 ps, 39.7 mW and 189.5 mW at 850 MHz.

Both 2.1 sign-offs compared their figures with the rows that run 22 wrote,
and passed.

Layouts
-------

Release 1.0's and 1.1's layouts repeat runs 13 and 15 byte for byte (the
nine files that run 16 lists). Release 2.1's repeat run 22's, the layouts
of commit ``cc84ee0``:

=================================================== ================ ==========
File                                                SHA-256 (first   Same as
                                                    16)
=================================================== ================ ==========
``1ghz_spares/pds_slice/final/pds_slice.def``       d932e2307b836294 run 22
``1ghz_spares/pds_slice/final/pds_slice.gds``       119a647eca31aebe run 22
``1ghz_spares/pds_slice/abstract/pds_slice.lef``    27e6f8ef3b3849fc run 22
``1ghz_spares/pds/eco/pds.def``                     69f329bfce32c50d run 22
``1ghz_spares/pds/eco/pds.gds``                     a320da5f4b0692bf run 22
``1ghz_spares/pds/handoff/pds.lef``                 e984ef30c545cf5c run 22
=================================================== ================ ==========

Not run, or open
----------------

``signoff run --release`` on ``signoff/pds_slice_1ghz_spares.toml`` had
started at 15:29 and was stopped at 15:31, unfinished; the release bars of both of release 2.1's levels, ``make
signoff-2.0`` (with the comparison of release 2.0's layouts with run 21's
at this commit) and ``make signoff-1.0`` on this build remain to run.
Release 2.0 was last rebuilt byte for byte in run 22, on code without the
ECO's step-down and the register-file hang's exclusion of spare buffers,
which run only under release 2.1's settings.

CI (``.ci/run`` with an empty ``HOME`` on a clean clone) passed on
``e3c3f12``, whose CI steps are those of this commit, in 36 min 14 s with
two sign-offs and a layout running beside it; it was not timed alone here.

Run 25 (``runs/25_release_2_1_bars.rst``) ran the release bars, ``make
signoff-2.0`` and ``make signoff-1.0`` on this build, and timed CI alone.
