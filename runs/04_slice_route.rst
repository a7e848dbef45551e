Slice clock tree, routing and GDS
=================================

The slice was taken from placement through the clock tree, routing, antenna
repair and fill to a final DEF and GDS, and its LEF and Liberty views were
written from the routed database, one corner a session (flow at ``41a8111``).
Figures are the flow's own reports on extracted parasitics, setup at SS and
hold at SS and FF.

============ ======= ====== ====== ========== ====== =====================
Stage        WNS     TNS    Hold   Overflow   DRC    Utilization
============ ======= ====== ====== ========== ====== =====================
Clock tree   +22.8   0      +10.0  n/a        n/a    n/a
Global route +28.4   0      +10.5  39 edges   n/a    n/a
Final        +17.1   0      +9.7   n/a        0      52.8% (52.5% measured)
============ ======= ====== ====== ========== ====== =====================

The tree stays on M4 and M5 from the slice's clock pin to the last buffer
level. Skew at SS is 32.5 ps over 6,386 registers, with a latency of 244 to
276 ps. The six register files' clock pins were taken off the tree builder
and hung on buffers of their own at the registers' latency, and they arrive
within 14 ps of one another. Global routing left 39 overflowing gcell edges
after repair (from 9,590 on its first routes), and detailed routing ended
with no violation and no antenna fault.

The worst path at the end is a counter update from the register port's
select (``cnt_sel`` to ``u_slice_counters``, +17.1 ps), not the update loop,
which keeps +69.7 ps over 26 levels (14 of them SLVT). SLVT is 1.2% of the
cells.
