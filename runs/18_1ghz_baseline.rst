1 GHz grade: release 1.1 timed at 1.0 ns
=========================================

Before any synthesis for the 1 GHz grade, release 1.1's routed databases
were timed at a 1.0 ns core clock with the grade's constraints
(``constraints/1ghz``), to find which paths set the clock. The slice was
timed alone from its final database and SPEF, and the top flat through
the four slices, each slice's SPEF read under its instance. Setup is at SS,
hold at SS and FF, one corner a session. ``make baseline-1ghz`` repeats it
(``scripts/endpoint_timing.tcl``, ``scripts/endpoint_classes.py``) and
writes the tables below to ``build/1ghz/baseline``. Nothing was
synthesized or placed for this run.

The method was first run with release 1.1's own constraints, and it gives
release 1.1's figures: flat top setup +30.7 ps and hold +9.65 ps at FF, as
the flat timing check of run 16; the slice alone +20.5 ps setup, against
+22.2 ps at sign-off, because a port budget counts from the mean clock
arrival, which lies 3 ps apart in a session with one corner and one with
two.

Slice alone
-----------

Setup at 1.0 ns: WNS -145.3 ps, TNS -25,055 ps, 498 failing endpoints and
285 more within 30 ps. Hold passes (+38.2 ps at SS, +9.65 ps at FF). SLVT
cells are 1.3% of the slice.

=================== ======= ======= ====== ==================
Class               Failing Worst   Depth  Worst path R/L/SL
=================== ======= ======= ====== ==================
update loop         206     -145.3  31     4/14/13
other (counters,    37      -144.2  18     12/6/0
ack build, input)
lookup              10      -135.1  20     19/1/0
free list           79      -118.7  17     13/4/0
slice ports         166     -55.5   10     5/3/2
=================== ======= ======= ====== ==================

The update loop's worst path runs from ``update_q`` to ``read_q`` through
the forwarding mux and the row update, and the lookup's from a pending
insert's key to the pending compare. The "other" class is mostly the 32-bit
counter increment (21 endpoints, -144.2 ps), the acknowledgment build (4)
and the free list into the slice input (12). The slice ports are almost all
``cnt_sel`` and ``cnt_write`` into the counters, which fail against the
400 ps that the grade's 60/40 split leaves inside the slice.

Top, flat
---------

Setup at 1.0 ns: WNS -145.3 ps, 1,359 failing endpoints, of which 1,340
lie inside the slices (the slice's 335 in each). ``clk_mac`` (+232.9 ps)
and ``clk_reg`` (+797.3 ps) keep their margins, and hold passes at both
corners (+9.65 ps at FF). SLVT cells are 2.8% of the top's own cells.

=========================== ======= ======= ====== ==================
Class                       Failing Worst   Depth  Worst path R/L/SL
=========================== ======= ======= ====== ==================
dispatch                    3       -64.5   21     7/8/6
event input                 9       -39.8   9      9/0/0
close queue to read data    4       -24.6   12     7/5/0
ready inputs                2       -10.6   7      2/0/5
other ports (``evt_src``)   1       -1.3    5      1/4/0
hash                        0       +1.3
slice pins seen from top    0       +24.6
=========================== ======= ======= ====== ==================

The dispatch misses are ``flight_count`` to ``hdr_ready_q`` and
``evt_ready_q``, one cycle ahead of the ready outputs. The ready inputs'
paths (``cls_ready``, ``ack_ready``) run into the queue macros' read
enables through hold buffers. Seen from the top, ``cnt_sel`` has +145.4 ps,
so the slice's port misses come from the budget split and not from the
wire between the levels.

What it decided
---------------

The specification's estimate, which took 176 ps off each internal path's
slack, holds within about 1 ps for the update loop, the lookup and dispatch.
It left out the counter increment, the acknowledgment build and the free
list into the slice input, which fail by as much. An estimate in memory
that gave every cell on a failing path its SLVT twin, with no sizing,
closed every class but the update loop (-31.7 ps with its whole worst path
SLVT) and the two ready inputs, where hold buffers set the delay; it is an
estimate, since sizes and wires stayed as they were. Threshold-voltage
swaps on release 1.1's netlist were therefore not enough, and the grade is
synthesized afresh at 1.0 ns from release 1.1's RTL (run 19), which lets
synthesis restructure the update loop and the counters for the shorter
clock before any RTL change is considered.
