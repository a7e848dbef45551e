Release 1.0 build
=================

The release candidate is commit ``cc92b7c``, the closure of run 13 with its
documents. It was cloned afresh into an empty folder (``build/`` a plain,
empty folder, no cache) and built with the README's command as it stands,
``make signoff``, at its default of 4 threads. A second fresh clone of the
same commit ran ``make model``, and CI (``.ci/run`` with an empty ``HOME``)
ran in a third.

``make signoff``
----------------

Wall time 24 min 46 s (4 threads; ``make model`` and CI ran beside it for
part of that time). Both levels were rebuilt from RTL, signed off, the slice
first, and the hand-off views and the project's checks followed::

    SIGNOFF PASS pds_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pds: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    RULES PASS pds_slice (final): 0 failed, 0 open
    RULES PASS pds (eco): 0 failed, 0 open
    VIEWS PASS pds_slice: 0 failed, 0 open
    VIEWS PASS pds: 0 failed, 0 open
    FLAT TIMING PASS pds (eco top, final slices): 0 failed, 0 open
    SKEW PASS pds: 0 failed, 0 open
    checks passed

The lock check is not applicable in a clone outside the project's own
folder, where the locked limits are not beside it; it passed in run 13. The
record check passed at both levels (16 of 16 and 17 of 17 figures within 2%
of ``runs/signoff.csv``), and the figures equal run 13's::

    figures: ... die_area_um2=12365 core_area_um2=11835 cell_area_um2=4536.2 ... power_mw=39.644 ... setup_slack_ns=0.022981 hold_slack_ns=0.009647 ...
    figures: ... die_area_um2=90181 core_area_um2=82444 cell_area_um2=3819.3 ... power_mw=189.5 ... setup_slack_ns=0.075861 hold_slack_ns=0.011627 ...

The layouts and views repeat those of run 13 (built at 8 threads) byte for
byte, by SHA-256:

==================================== ================
File                                 SHA-256 (first 16)
==================================== ================
``pds_slice/final/pds_slice.def``    3d8b3ecb0bf54891
``pds_slice/final/pds_slice.gds``    44dca4b6ced2e530
``pds/eco/pds.def``                  bf7c502fdb90c648
``pds/eco/pds.gds``                  7e4910fecbe6aaa9
``pds_slice/abstract/pds_slice.lef`` 54daa2e68308fb6b
``pds/handoff/pds.lef``              e39bb7b13f5564e0
``pds/handoff/pds_SS.lib``           a42e8c85dfcf7ce9
``pds/handoff/pds_FF.lib``           0b71961c815961a2
==================================== ================

Release bars
------------

``signoff run --release`` on both levels of that build::

    SIGNOFF PASS pds_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    mutants all | 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    mutants control | 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
            note: survivor 109 (control): rtl/pds_slice_counters.sv:16: u_ack_build.rst_core_n stuck at 1 in 'if (!rst_core_n) begin', in the logic of u_slice_counters.counter
    coverage lines | 100 % (at least 90), 779 of 779 covered
    coverage branches | 100 % (at least 90), 198 of 198 covered
    SIGNOFF PASS pds: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    mutants all | 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    mutants control | 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    coverage lines | 100 % (at least 90), 1108 of 1108 covered
    coverage branches | 100 % (at least 90), 342 of 342 covered

At the release bar the slice's mutants are counted by the design's own
bench alone, which reaches the slice through the top. Control mutant 109
(the counters' reset held off) survives it, as in run 12; the ordinary
sign-off, which also counts the slice's counter bench, caught 20 of 20 in
run 13 and in the ``make signoff`` above.

``make model``
--------------

All 19 Murphi models passed (``No error found`` in each), in 28 min 0 s of
wall time on 4 threads beside the release build, for example::

    protocol_w3: 1326822 states, 11760024 rules fired in 87s.
    pipeline_close: 7374062 states, 26265424 rules fired in 140s.
    pipeline_reopen_off: 9127122 states, 17188809 rules fired in 111s.

Their deliberate faults (``make model-mutant``) were not run in this
release build.

CI
--

``.ci/run`` on a clean clone of ``cc92b7c`` with an empty ``HOME`` ended
``ci: all steps passed`` in 7 min 0 s.

The release commit adds only this record, the table's rows and the README's
release section to ``cc92b7c``, and carries the annotated tag ``v1.0``.
