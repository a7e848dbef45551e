First synthesis of both levels
==============================

Both levels were synthesized at SS and 850 MHz with ``BITMAP_WINDOW`` at 128,
the first netlists of the complete RTL (RTL at commit ``b74676c``, flow at
``d4aedee``). The sign-off limits count synthesized cells, so this run set the
window and the floorplan's area.

=============== ========== ======= ========= ========== ============
Level           Cells      Flops   SLVT      Cell area  Worst slack
=============== ========== ======= ========= ========== ============
``pds_slice``   22,390     6,386   3.1%      3,511 um2  -530 ps
``pds``         14,780     5,202   1.9%      3,260 um2  +30 ps
=============== ========== ======= ========= ========== ============

The slice's worst path at synthesis ran through the forwarding select of the
update stage, where one inverter drove 134 loads unbuffered. Synthesis times
wide nets by fan-out alone, and its own estimate with the buffers that layout
adds met the clock by 7 ps. Placement confirmed it (next run).

Decisions:

- ``BITMAP_WINDOW`` stays at 128. The slice came within 2% of the 22,000
  cells of the plan. A copy at 64 gave 19,321 cells, further from it.
- The average cell is 0.157 um2, not the plan's 0.11, because 28% of the
  cells are flops (the stash, the closed list with slot locations, and the
  pipeline). The floorplan takes its area from this figure.
- The top's own 14,780 cells are near the plan's 15,000.
