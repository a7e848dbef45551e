Top clock tree, routing and GDS
===============================

The top was placed with the four slices as hard blocks from their routed
views, and taken through the clock tree and routing to a final DEF and a GDS
that merges the slices' GDS (flow at ``41a8111``, RTL before ``acb3ffa``).
The reserved M6 and M7 tracks are blocked by obstructions laid from the kit's
track pattern.

============ ======= ====== ====== ========== ====== ============
Stage        WNS     TNS    Hold   Overflow   DRC    Utilization
============ ======= ====== ====== ========== ====== ============
Clock tree   +12.1   0      +10.1  n/a        n/a    n/a
Global route +33.6   0      +11.3  306 edges  n/a    n/a
Final        +42.0   0      +1.0   n/a        0      65.7%
============ ======= ====== ====== ========== ====== ============

Global routing left 306 overflowing gcell edges, 299 of them horizontal and
nearly all around the acknowledgment-queue macros at x 180 to 200 um, where
the spine's crossing nets squeeze past the three macros under the north
exits. It was judged routable, and detailed routing ended with no violation.
This is the congestion that the design review's finding on the spine's
tracks predicted; it is recorded and not yet mended.

The top's registers see a clk_core latency of 379 to 408 ps (skew 28.9 ps).
The slices' clock pins arrive early, at about 125 to 130 ps, because the top
balances them against each slice's own insertion delay of about 255 ps, so
the slices' registers land with the top's. clk_mac reaches its 2,112 payload
flops with 9.1 ps of skew.

The worst setup path is ``cls_ready`` into the close queue (+42.0 ps). The
worst hold is +1.0 ps at FF.
