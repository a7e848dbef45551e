First placement: timing met, outline too wide
=============================================

Both levels were placed with scan flops, clock gates, 5% derates and the
uncertainties in, on ideal clocks at SS (flow at ``d4aedee``). The slice
outline followed the plan's rule that a change of area goes into width.

============= ======= ====== ====== ===========================
Level         WNS     TNS    Util.  Outline
============= ======= ====== ====== ===========================
``pds_slice`` +80.6   0      53.9%  212 x 51.6 um core
``pds``       +85.5   0      60.8%  449 x 206 um die (2.18:1)
============= ======= ====== ====== ===========================

The update loop met by 83.7 ps over 25 levels, 15 of them SLVT, and the
lookup by 232.6 ps over 18 levels. Both were well inside the 5% allowance.

The miss was the die. With 0.157 um2 a cell the slice needed 212 um of width
at the plan's height, and the die came out at 2.18:1 against the 1.6:1 that
the statement of work asks for. Cells had also grown 19% from synthesis to
placement, against the 15% the outline allowed for routed area.

Fix: the slice outline is now solved from the measured area so that the die,
(2w + 24) x (2h + 97) um, stays at 1.6:1, with the routed growth raised to
cover the tree and hold buffers. Next run.
