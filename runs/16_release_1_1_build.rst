Release 1.1 build
=================

The release candidate is commit ``b21bd30``. It was cloned afresh into a
folder beside the locked limits, with ``build/`` a plain, empty folder, and
built with the README's command, ``make signoff``, at its default of 4
threads. ``make signoff-1.0`` then signed off release 1.0 on the same
build, and ``signoff run --release`` judged the ECO's configurations. CI
(``.ci/run`` with an empty ``HOME``) passed on the same commit in 14 min 8
s.

``make signoff``
----------------

Wall time 33 min 7 s (4 threads). Release 1.0's levels were rebuilt from
RTL, the ECO ran on them, both levels of the ECO were signed off, the slice
first, and the hand-off views and the project's checks on the ECO's
databases followed::

    ABSTRACT PASS pds_slice: 0 failed, 0 open
    RULES PASS pds_slice (final): 0 failed, 0 open
    RULES PASS pds (final): 0 failed, 0 open
    VIEWS PASS pds_slice: 0 failed, 0 open
    VIEWS PASS pds: 0 failed, 0 open
    SIGNOFF PASS pds_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN pds_eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults
    PASS  top layout: build/eco/pds/final/pds.def equals release 1.0's build/pds/eco/pds.def byte for byte
    RESET UNKNOWN PASS pds: 0 failed, 0 open
    SCAN PASS pds_slice: 0 failed, 0 open
    SCAN PASS pds: 0 failed, 0 open
    FLAT TIMING PASS pds (final top, final slices): 0 failed, 0 open
    SKEW PASS pds: 0 failed, 0 open
    checks passed

The lock and record checks passed at both levels (``record`` 18 of 18 at
the slice). The ECO's frozen figures::

    cells_added = 492, cells_removed = 202, cells_resized = 0, cells_moved = 0, nets_rerouted = 1979

The top's frozen check stops before comparing, since the top's DEF is
release 1.0's byte for byte, and stands pending with a reason starting
"tool:" (``signoff/pending``); ``check-eco-top-layout`` compares the two
DEFs in its stead.

The layouts of release 1.0 repeat those of run 13 byte for byte, and the
ECO's those of run 15 (built at 8 threads), by SHA-256:

======================================== ================ ==========
File                                     SHA-256 (first   Same as
                                         16)
======================================== ================ ==========
``pds_slice/final/pds_slice.def``        3d8b3ecb0bf54891 run 13
``pds_slice/final/pds_slice.gds``        44dca4b6ced2e530 run 13
``pds/eco/pds.def``                      bf7c502fdb90c648 run 13
``pds/eco/pds.gds``                      7e4910fecbe6aaa9 run 13
``pds_slice/abstract/pds_slice.lef``     54daa2e68308fb6b run 13
``eco/pds_slice/final/pds_slice.def``    cfa0a3acefe9cdf3 run 15
``eco/pds_slice/final/pds_slice.gds``    69bfd03cf7f268fc run 15
``eco/pds/final/pds.gds``                1f983940adc89da7 run 15
``eco/pds_slice/abstract/pds_slice.lef`` f7e5be6b190b7b24 run 15
======================================== ================ ==========

``make signoff-1.0``
--------------------

Wall time 21 min 3 s on the same build, which it left as it was: release
1.0's configurations signed off as in run 14, with the lock check now
included, and the project's checks passed on release 1.0's databases::

    SIGNOFF PASS pds_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pds: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    RULES PASS pds_slice (final): 0 failed, 0 open
    RULES PASS pds (eco): 0 failed, 0 open
    VIEWS PASS pds_slice: 0 failed, 0 open
    VIEWS PASS pds: 0 failed, 0 open
    FLAT TIMING PASS pds (eco top, final slices): 0 failed, 0 open
    SKEW PASS pds: 0 failed, 0 open
    checks passed

Release bars
------------

``signoff run --release`` on the ECO's configurations of that build, the
slice first (7 min 0 s) and then the top (15 min 45 s)::

    SIGNOFF PASS pds_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
        mutants all 30 of 30 caught, control 19 of 20 (70% needed)
        note: survivor 107 (control): build/eco/src/rtl/pds_slice_counters.sv:16: u_ack_build.rst_core_n stuck at 1
    SIGNOFF FAIL pds_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
        mutants all 30 of 30 caught, control 20 of 20

The slice's surviving control mutant is the one that survived release 1.0's
bar as number 109 (the patch moved the draw's numbering): a write to counter
5 that beats the last edge of a reset, which the top cannot produce
(``tests/formal/counter_reset``) and the slice's counter bench catches. At a
release nothing may stand open, so the top's frozen item, pending with its
"tool:" reason, fails the release run; every other check of the top passes
its release bar.
