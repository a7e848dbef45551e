1 GHz grade: first builds in release 1.1's outline
===================================================

Run 18 showed that threshold-voltage swaps on release 1.1's netlist would
not close 1.0 ns, so the grade was synthesized afresh from release 1.1's
RTL at 1.0 ns and taken through the whole flow (``make grade-layout``,
8 threads), with scan flops, clock gates, OCV and uncertainty in from the
first placement. The slice's core width is set to release 1.1's 176.04 um
in the grade's settings, and the height, macro places and pins follow
from it as in 1.1. The top's outline follows from the slice's.

Four builds decided the settings. Figures are the flow's own, setup at SS
and hold at FF, on the routed slice (final stage) and the top after its
timing ECO stage.

===== ===================================== ======= ====== ===== ======= ======= ===============
Build Change                                Slice   Slice  Slice Top     Top     Result
                                            setup   hold   util  setup   hold
===== ===================================== ======= ====== ===== ======= ======= ===============
A     synthesis at high effort              +14.1   +8.6   52.3% +25.0   +5.7    utilization low
B     synthesis at medium effort, as 1.1    +23.6   +9.5   53.3% n/a     n/a     2 top DRC
C     B with the M4 track along the slice's +12.3   +7.0   53.1% n/a     n/a     3 trunk nets
      pin edge kept clear                                                         off M4-M5
D     C with 16 trunk reroute rounds        +15.5   +8.5   53.1% +15.3   +8.1    clean
===== ===================================== ======= ====== ===== ======= ======= ===============

A. The synthesis tool estimated at its default effort that the slice misses
1.0 ns by 20 ps, all of it at an output port, and suggested the high
effort. That gave 84 um2 less area (5,216.7 against 5,321.4 um2), and the
slice closed with room, but at 52.3% utilization, below the 52.5% that the
specification's 53% allows. Nothing in the grade should pad the slice with
cells that serve no function, so synthesis went back to release 1.1's
effort.

B. At release 1.1's effort the slice closed at 53.3%, with 14 gcell edges
over the router's adjusted capacity (1.1: 185). The top's detailed route
ended with two M5 spacing markers that three reroute rounds did not move,
at the pin ``ack_sack[30]`` of both north slices. The slice's own route had
dropped the net of the neighboring pin, ``ack_sack[29]``, onto the lowest
M4 track (y = 0.060 um) and up to M5 on the next track, so an M5 via pad
of that net stood 0.061 um from the pin stub at its own height. The top's
via onto ``ack_sack[30]`` then broke the spacing to it, which inside the
slice alone was legal.

C. The grade's settings keep the lowest M4 track along the slice's pin
edge clear (an M4 obstruction 0.108 um high across the slice), so no via of
another net lands level with a pin stub. The slice's pin band then has no
pad below 0.133 um, as in release 1.1. The routed slice then failed the
rule report: three trunk nets of ``clk_core`` kept runs below M4 after the
route stage's eight reroute rounds (15, 11, 7, 5, 5, 3, 2, 1, 3 nets over
the allowance round by round).

D. With 16 rounds the count reached zero at the twelfth. The slice routed
with 0 violations and 23 overflowing gcell edges, and the top with 0
violations and 155 edges (release 1.0 and 1.1: 139), still over and beside
the acknowledgment queue. ``make checks-1ghz`` passed on these databases:
the abstracts against release 1.1's, the four-state reset run, the scan
shift of all 16 slice chains and 83 top chains, flat timing of the three
clocks (``clk_core`` setup +16.2 ps at SS, hold +7.7 ps at FF), flat skew,
SLVT share (slice 5.2%, top 7.9%), slice utilization (53.1%) and the rule
report of both levels.

Cells
-----

=================== =========== ===========
                    Release 1.1 Grade
=================== =========== ===========
Slice, synthesized  24,928      25,159
Slice, routed       31,169      30,796
Slice SLVT, routed  1.3%        5.2%
Top, synthesized    15,135      15,444
Top SLVT, routed    2.8%        7.9%
=================== =========== ===========

The paths that set the clock moved. ``make classes-1ghz`` times the grade's
databases by the classes of run 18: no endpoint fails. The slice's worst
are its ports (+14.6 ps, 47 endpoints within 30 ps), the counters and
acknowledgment build (+20.6 ps) and the update loop (+28.0 ps); the lookup
and the free list have no endpoint within 30 ps. At the top the worst are
the ready inputs into the queue macros (+16.2 ps), then other ports
(+18.0 ps); dispatch, hash and the event input have no endpoint within
30 ps.
