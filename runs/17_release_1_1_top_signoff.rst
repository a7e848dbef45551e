Release 1.1: the top's frozen check on its netlist
==================================================

Run 16 left release 1.1's top at ``SIGNOFF OPEN pds_eco: 30 passed; open:
frozen``. Its configuration gave the frozen check release 1.0's routed top
DEF as the start, and since the ECO leaves the top's layout as 1.0 routed
it, that start equals the final DEF byte for byte. The check stopped with
"frozen.start is the final layout itself" before comparing, as it is stated
to do for a fix or an ECO that compares a layout with its start; the row in
``signoff/pending`` gave that a "tool:" reason, which did not hold.

The top took no ECO, so the frozen check now compares its final netlist
with release 1.0's routed top netlist (``build/pds/eco/pds.v``), a start
that the check takes for the ports, the netlist, the clock tree and the
logic. A netlist has no layout, so ``make check-eco-top-layout`` still
compares the final DEF with release 1.0's byte for byte and keeps the
placement, pins, pin order and outline. The pending row was removed, and
``signoff/pending`` is empty. Nothing that builds a layout changed.

Build
-----

Commit ``826489c`` was cloned afresh into a folder beside the locked
limits, with ``build/`` a plain, empty folder, and built with the README's
command, ``make signoff``, at its default of 4 threads: 29 min 13 s. The
lock check passed on all eight locked files::

    SIGNOFF PASS pds_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pds_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  top layout: build/eco/pds/final/pds.def equals release 1.0's build/pds/eco/pds.def byte for byte
    checks passed

The top's frozen items, with the ECO's figures at the top::

    PASS  frozen       4 of 4 items passed
        ports 0 changes, netlist 0 changes, clock_tree 0 changes, logic 0 changes
        cells_added = 0, cells_removed = 0, cells_resized = 0

The slice's frozen items are those of run 16 (ports, pins, pin order,
outline, placement, and no name under except that matches no change), with
492 cells added, 202 removed, none resized or moved and 1,979 nets
rerouted. Every other figure of both levels equals run 16's: slice setup
+22.2 ps and hold +9.3 ps, top setup +75.9 ps and hold +11.6 ps, 850.3
Mpps, 11 cycles, 2 lost header cycles a reclaim.

The layouts repeat run 16's byte for byte (SHA-256 of the DEF and GDS of
both releases' levels and of both slice LEFs, as listed in run 16).

Release 1.0 on the same build
-----------------------------

``make signoff-1.0`` then ran on the same build in 21 min 12 s and left
it as it was::

    SIGNOFF PASS pds_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pds: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FLAT TIMING PASS pds (eco top, final slices): 0 failed, 0 open
    SKEW PASS pds: 0 failed, 0 open
    checks passed

Release bars
------------

``signoff run --release`` on the ECO's configurations of that build, at 4
cores, the slice first (17 min 37 s) and then the top (42 min 59 s); both
ran beside other jobs on the machine, which is why they took longer than
in run 16::

    SIGNOFF PASS pds_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
        mutants all 30 of 30 caught, control 19 of 20 (70% needed)
        note: survivor 107 (control): build/eco/src/rtl/pds_slice_counters.sv:16: u_ack_build.rst_core_n stuck at 1
    SIGNOFF PASS pds_eco: 31 passed; not applicable: antenna, rebuilt, faults
        mutants all 30 of 30 caught, control 20 of 20
        frozen ports, netlist, clock_tree and logic: 0 changes

Release 1.1's top now passes its release bar, which run 16 failed on the
frozen item alone. The slice's survivor is the control mutant of runs 14
and 16, which the slice's counter bench catches and which the top cannot
produce (``tests/formal/counter_reset``).
