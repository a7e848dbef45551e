PDS engine integration notes
============================

The PDS engine is delivered as one hard block (``pds``) on ASAP7, 381.72 x
236.25 um as routed (90,181 um2), with four hardened context slices (178.20
x 69.39 um each) and 27 register files inside. It routes signals on M1 to M7
and carries its supplies up to M9. These notes describe release 1.1, an ECO
of release 1.0 that changes the slice's choice of reclaim after a dropped
one (interface, Reclaim). Its figures come from run 15
(``runs/15_release_1_1.rst``) where they moved, and otherwise from run 13
(``runs/13_outline_closure.rst``), whose layouts both levels signed off in
full. The 1 GHz speed grade, release 2.0, release 2.1, the grade with
spare cells, and release 2.2, which repairs two faults of the register port
and the retention count, have sections of their own at the end. Release 2.2
is the part to take. The ports, fields, registers and outcomes are
specified in the PDS engine interface, and the floorplan, clocks and budgets
in the PDS engine specification. These notes list what a chip team receives
and what the block expects around it.

Views
-----

``make handoff`` builds every view of release 1.1 from a clean checkout into
``build/eco/pds/handoff``, and ``make handoff-1.0`` those of release 1.0
into ``build/pds/handoff``. The top and the slice are built as two levels,
and the slice's views are used inside the top's and handed over beside them.

Release 1.1 leaves the top's layout, netlist and pins as release 1.0 routed
them, and the slice's outline, pins and routing-layer obstructions as they
were. Its slice LEF differs from 1.0's only in the threshold-voltage implant
shapes over the cells, which a chip does not route on. The slice's GDS,
netlist, SPEF and Liberty views, and the top's GDS and Liberty views, are
new.

=================== ===========================================================
View                Contents
=================== ===========================================================
GDS                 the routed top with the four slices merged in
LEF abstract        outline and pins; M1 to M8 closed but for a band along the
                    edges for the pins and, on M6 and M7, a corridor on every
                    reserved track; supply pins on the M9 straps, with the gaps
                    between them closed
Liberty             SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C),
                    each written in its own session from constraints without a
                    driving cell
Netlist             Verilog of the top and of ``pds_slice``, scan stitched
SPEF                extracted parasitics of each level, the slice's applied to
                    each of ``u_slice0`` to ``u_slice3``
SDC                 one set for each mode, ``func`` and ``shift``, as the routed
                    layout resolves the port budgets (each against a named
                    register clock pin)
Rule report         reserved tracks, padding and clock trunk layers of both
                    routed databases (``rules.txt``); the target fails on any
                    violation
View check          each level's netlist, LEF and three Liberty views against
                    each other (``views.txt``): the same ports and directions,
                    the LEF size equal to the routed die, a timing arc on every
                    port but the listed ones, and every delay falling from SS
                    to TT to FF; the target fails on any miss
=================== ===========================================================

The timing models have no arc on ``scan_en``, which the functional mode
holds at 0, on ``hdr_dst_pdc``, which the block does not use, or on
``reg_addr[1:0]``, since registers are word aligned.

The register files of the kit have typical views only. Timing through them
carries a 10% derate each way and is an estimate at SS and FF. The kit ships
no layout for them, so the GDS holds them as empty cells of the same names.
The figures that rest on them, and are therefore estimates, are: the
Liberty arcs into and out of the register files (among them the worst
setup path at the top, ``cls_ready`` into the close queue, +75.9 ps at SS),
the block's power (189.5 mW at SS on the workload, with 1.5 mW added for
each register file), the static IR drop, which is worst at the close
queue's register file, and the register files' share of the clock skew.

Clocks and resets
-----------------

=============== ============= ==============================================
Port            Frequency     Requirement
=============== ============= ==============================================
``clk_core``    850 MHz       south edge, middle
``clk_mac``     781.25 MHz    west edge, in the spine band
``clk_reg``     100 MHz       south edge, beside the register port
``rst_core_n``  asynchronous  low for at least two ``clk_core`` edges with
                              the clock running
``rst_reg_n``   asynchronous  low for at least two ``clk_reg`` edges with
                              the clock running
=============== ============= ==============================================

The three clocks may be mutually asynchronous, and the block needs no phase
relation between them. In shift mode all three run at 100 MHz. The resets may
be asserted and released at any time, since each is synchronized inside in
its own domain. Each can be applied alone, with the outcomes that the
interface gives. After ``rst_core_n`` rises the slices initialize for 128
cycles, and ``hdr_ready`` and ``evt_ready`` stay low until they finish.

Port timing counts from the mean clock arrival at the block's port registers.
The Liberty view's arcs include the block's clock insertion delay, so the chip
times the block from its clock pins. Inputs are characterized with a
BUFx2 driving each port and outputs with a load of 4 fF. The insertion delay
of ``clk_core`` from its pin, flat through the slices, is 392 to 455 ps at SS
and 239 to 280 ps at FF, and its skew over all 27,539 register and register
file clock pins 62.7 ps at SS and 40.5 ps at FF (run 15).

Pins
----

============ ============================================= ==========
Edge         Ports                                         Layers
============ ============================================= ==========
west         ``pld_in``, ``hdr_*``, ``clk_mac``            M4, M6
east         ``pld_out``, ``dec_*``                        M4, M6
north        ``evt_*``, ``ack_*``, ``cls_*``               M5, M7
south        ``reg_*``, ``scan_*``, ``clk_core``,           M5, M7
             ``clk_reg``, resets
============ ============================================= ==========

The west and east pins lie within the spine band, at every second track, and
the payload bits are in the same order on both edges, so the neighbor's bus
can enter and leave in straight lines at the same height. No pin sits on a
reserved track.

Chip routing over the block
---------------------------

Every fifth M6 and M7 track of the kit's track pattern, over the whole block,
is reserved for chip-level routing (20% of each layer). No wire, via or
obstruction of the block lies on these tracks, and the LEF abstract leaves
them free. The chip may route across the block on them and on nothing else
below M8.

Power
-----

The block's supplies are VDD and VSS on M9 straps, joined through M8 to the
grids below. Supply enters at bump sites 50 um apart for each rail, which the
chip's bumps must match. The block's static IR drop is signed off with these
sites as sources, each as points over its pad area, at 1.5 mW per register
file. The block takes 2.5% of the supply from bump to cell (0.5% in a slice
and 2.0% at the top), so drop upstream of the bumps is the chip's own. In
run 13 the slice measures 0.20% on each rail, and the top 1.83% on VDD and
1.53% on VSS, worst at the close queue's register file.

Scan
----

``scan_en`` and the chains' ports sit on the south edge. The block has 83
chains (``scan_in`` and ``scan_out`` are 83 bits wide), and each chain's
ports are timed on the clock of its flops.

======== ============ =============================== =============
Chains   Clock        Flops of                        Flops a chain
======== ============ =============================== =============
0 to 63  ``clk_core`` the four slices, 16 chains each 367 to 377
64 to 75 ``clk_core`` the top                         286 to 290
76 to 81 ``clk_mac``  the payload stages              352
82       ``clk_reg``  the register port               77
======== ============ =============================== =============

Slice s (``u_slice0`` to ``u_slice3``) holds chains 16s to 16s + 15.

Every chain stays within one clock and holds at most 400 flops. The scan flop
of the kit has only an inverted output in its smallest size, so a chain may
invert, and the netlist shows where. ``scan_en`` high also enables every
clock gate. The reset synchronizers are not on the chains.

In the RTL ``scan_in`` drives nothing and ``scan_out`` is tied low. The chains
exist only in the stitched netlist, which is the one to use for test
patterns. A shift simulation of every chain passes on the routed netlists of
both levels.

What the block expects of its neighbors
---------------------------------------

- ``hdr_valid`` and ``evt_valid`` come from registers of the sender. They may
  depend on ``hdr_ready`` and ``evt_ready`` only through registers, since
  ``hdr_ready`` reaches its pin up to 646 ps after the clock while
  ``hdr_valid`` is needed 530 ps after it.
- ``ack_ready`` and ``cls_ready`` come from registers of the receiver, within
  their 650 ps budget.
- Decisions have no back-pressure. The receiver takes a decision in every
  cycle in which ``dec_valid`` is high.
- The register requester keeps the four-phase handshake of the interface, with
  ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable while ``reg_req`` is
  high.
- The payload bus is qualified by the neighbor's own valid bit, which passes
  through like any other bit. The payload stages have no reset, so
  ``pld_out`` is unknown until two ``clk_mac`` cycles after ``pld_in`` is
  driven, and the receiving neighbor ignores it until then. No core reset
  touches the payload bus.

1 GHz speed grade
-----------------

The 1 GHz grade is a second part of the block with release 1.1's function,
ports, registers, cycle behaviour, outline, pins and pin order, so the chip
places it where release 1.1 stands. ``make handoff-1ghz`` builds its views
in ``build/1ghz/pds/handoff``, with the same contents, rule report and view
check as release 1.1's. What changes for the chip:

- Timing views. ``clk_core`` runs at 1 GHz (1,000 ps), and the core-clock
  budgets keep the outside's share of the period: ``hdr_*`` 451 ps,
  ``evt_*`` 502 ps, ``dec_*`` 400 ps, ``ack_*`` and ``cls_*`` 553 ps.
  ``clk_mac``, ``clk_reg`` and their budgets are release 1.1's, and so is
  shift mode.
- Power views and supply current. The block takes 221.1 mW at SS on the
  workload (release 1.1: 189.5 mW), about 17% more supply current through
  the same bump sites and M9 straps, and its Liberty views carry its
  power. Its static IR drop is 2.13% on VDD and 1.79% on VSS at the top and
  0.23% in a slice, within the grade's split of 2.2% and 0.3%.
- Retention. ``RETAIN_TIME`` counts units of 1,024 ``clk_core`` cycles, so
  one value gives 15% less retention at 1 GHz: the default 64 units hold a
  closed context 77.1 us at 850 MHz and 65.5 us at 1 GHz. Software must
  set the value for the part's clock (76 units for 77 us on the grade),
  and the chip must tell software which part it has, since the ID and
  parameter registers are the same on both.
- Neighbors. ``hdr_valid`` and ``evt_valid`` are needed 451 ps and 502 ps
  after the clock, and the rules above on registered valids and readies
  hold as before.

The grade takes 1,000 Mpps of headers without contention, so an 800 Gb/s
port keeps line rate down to 80-byte packets (100 bytes a packet with
preamble and gap). Send-side events and dispatch bubbles take header cycles
as in release 1.1.

Release 2.1: spare cells
------------------------

Release 2.1 is the 1 GHz grade with spare cells in both levels' base
(specification, Spare cells), so that a late logic fix to the block
changes metal and via masks only. Its function, ports, timing budgets,
outline, pins, pin order and supply interface are release 2.0's, so the
chip places it where release 2.0 or 1.1 stands. ``make handoff-2.1`` builds
its views in ``build/1ghz_spares/pds/handoff``, with the same contents, rule
report and view check as release 2.0's.

- Every view changes: the GDS carries 16 spare groups in each slice and 25
  at the top (1,780 spare cells in all), the netlists and SPEF hold them,
  and the Liberty views and the LEF are written afresh from the new
  layouts. The LEF's outline, pins and routing-layer obstructions are
  release 1.1's (``make checks-2.1`` compares them).
- The spares are not function. Their inputs are tied low, their outputs are
  open, and the spare flops are on no scan chain, so test patterns,
  chains and their lengths are release 2.0's.
- A later fix that uses them comes as new views of the same outline and
  pins, with new metal and via masks and the same base masks.

Release 2.2: register port and retention repairs
------------------------------------------------

Release 2.2 is release 2.1 with two repairs of the RTL (specification,
Release 2.2), laid out afresh, and it is the part to take: releases 1.0 to
2.1 keep the two faults that it repairs. Its outline, pins, pin order, port
budgets, clocks, spare cells and supply interface are release 2.1's, so the
chip places it where release 2.1 stands. ``make handoff-2.2`` builds its
views in ``build/repair/pds/handoff``, with the same contents, rule report
and view check as release 2.1's. Every view is written afresh from the new
layouts, and the LEF's outline, pins and routing-layer obstructions are
release 1.1's (``make checks-2.2`` compares them). Its netlists are new, so
the chains' contents and the test patterns are new too. The block takes
222.9 mW at SS on the workload (run 26). What changes at the ports:

- Register port under a core reset (interface, Resets). The port leaves a
  request unacknowledged while ``rst_core_n`` is low and serves it after
  the reset, and an access acknowledged before the reset is not started
  again. A request waiting when ``rst_core_n`` rises, or registered at the
  first ``clk_reg`` edge after the rise, is acknowledged at the fifth
  ``clk_reg`` edge after the rise. Earlier releases can raise ``reg_ack``
  while ``rst_core_n`` is low, with zero or old read data, and lose a write
  acknowledged that way.
- ``reg_ack`` stays high until ``reg_req`` falls, and falls at the first or
  second ``clk_reg`` edge that samples it low (interface, Register port).
  In earlier releases a core reset during an access can lower ``reg_ack``
  while ``reg_req`` is still high.
- Retention (interface, Registers). A write to ``RETAIN`` restarts the age
  of every closed context. With T the new retention time, a closed context
  becomes reclaimable no sooner than T after the write or after its last
  event, whichever is later, and no later than 2T plus 8 cycles after that,
  the write counting from the ``clk_reg`` edge at which ``reg_ack`` rises.
  In earlier releases a write that raises ``RETAIN_TIME`` leaves contexts
  that aged under the old value reclaimable before the new time has passed.
