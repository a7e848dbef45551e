Release 2.0 build
=================

The release candidate is commit ``85e806e``. It was cloned afresh into a
folder beside the locked limits, with ``build/`` a plain, empty folder, and
built with the README's command, ``make signoff``, at its default of 4
threads (the grade's layout at its own 8). ``make signoff-1.0`` then signed
off release 1.0 on the same build, and ``signoff run --release`` judged the
grade's configurations. Other jobs shared the machine for part of the run.

``make signoff``
----------------

Wall time 67 min 26 s. Release 1.0's levels were rebuilt from RTL, release
1.1's ECO ran on them and both its levels were signed off with the checks
on its databases, then the grade was built and both its levels were
signed off with the checks on its databases::

    SIGNOFF PASS pds_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pds_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  top layout: build/eco/pds/final/pds.def equals release 1.0's build/pds/eco/pds.def byte for byte
    checks passed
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

The record checks compared the grade's figures with those that run 20
wrote, and passed. The grade's figures:

=============================== ===================== =====================
Figure                          Slice                 Top
=============================== ===================== =====================
Setup at SS, ``func``           +15.2 ps              +11.6 ps
Hold (worst corner, FF)         +8.1 ps               +8.5 ps
Worst setup path                ``cnt_sel[2]`` to     ``evt_src_pdc[7]`` to
                                ``counter[3][31]``    ``u_evt_in.stage_slice``
Power at SS, workload           46.6 mW               221.1 mW
Static IR drop, VDD / VSS       0.234% / 0.232%       2.132% / 1.785%
Bench                           1,000 Mpps, 11 cycles 1,000 Mpps, 11 cycles
=============================== ===================== =====================

Flat through the hierarchy, ``clk_core`` setup is +10.3 ps at SS (a slice
chain's ``scan_out[17]`` at its 300 ps budget) and hold +4.7 ps at FF (the
close queue's read enable); skew is 58.9 ps at SS and 49.3 ps at FF. SLVT
cells are 5.2% of the slice and 7.3% of the top. ``make classes-1ghz`` on
this build finds no failing endpoint; the top's closest are other ports
(+10.3 ps), the close queue's pointer into the register read data
(+15.6 ps) and the ready inputs (+16.4 ps). The top's global route left
133 overflowing gcell edges and detailed routing none.

The abstracts equal release 1.1's: the top's in size, 2,757 pins and M1 to
M9; the slice's in size, 453 pins, M1 to M4 and M5 above the first row,
with 576 shapes in the pin band below it (release 1.1: 585) counted and not
compared.

Layouts
-------

Release 1.0's and 1.1's layouts repeat runs 13 and 15 byte for byte, as
run 17 lists them. The grade's slice repeats run 20's; its top does not,
because the top of run 20 was placed on the slice views of an earlier
build (run 20, Not run or open). The layout of record is this one:

========================================= ================ ==========
File                                      SHA-256 (first   Same as
                                          16)
========================================= ================ ==========
``1ghz/pds_slice/final/pds_slice.def``    705798cca504f922 run 20
``1ghz/pds_slice/final/pds_slice.gds``    a6872e77f7d663c8 run 20
``1ghz/pds_slice/abstract/pds_slice.lef`` 6b79032d29e7f7cb run 20
``1ghz/pds/eco/pds.def``                  19a4faa14db71018 new
``1ghz/pds/eco/pds.gds``                  9c6cb27a98ffae06 new
``1ghz/pds/handoff/pds.lef``              9b1515037f77b0d7 new
========================================= ================ ==========

The commit after ``85e806e`` that adds the slice's views to the inputs of
every top stage changes when make redoes a stage, not what a clean build
makes.

``make signoff-1.0``
--------------------

Wall time 25 min 50 s on the same build, which it left as it was::

    SIGNOFF PASS pds_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pds: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FLAT TIMING PASS pds (eco top, final slices): 0 failed, 0 open
    SKEW PASS pds: 0 failed, 0 open
    checks passed

Release bars
------------

``signoff run --release`` on the grade's configurations of that build, at
4 cores, the slice first (16 min 7 s) and then the top (35 min 39 s), both
beside other jobs::

    SIGNOFF PASS pds_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
        mutants all 30 of 30 caught, control 19 of 20 (70% needed)
        note: survivor 107 (control): build/eco/src/rtl/pds_slice_counters.sv:16: u_ack_build.rst_core_n stuck at 1
    SIGNOFF PASS pds_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
        mutants all 30 of 30 caught, control 20 of 20

The slice's survivor is release 1.1's (runs 16 and 17): a write to a
counter beating the last edge of a reset, which the slice's counter bench
catches and the top cannot produce (``tests/formal/counter_reset``).

CI
--

``.ci/run`` with an empty ``HOME`` on a clean clone of ``4fc98ea`` passed in
11 min 43 s, now running ``make ci`` two steps at a time. One step at a time
it had taken 20 min 21 s beside other jobs on ``a4324e4``, and the first
parallel run, on ``873c667``, showed that the grade's floorplan check read
release 1.0's placed slice from the default path: the check now names the
build folder's own.
