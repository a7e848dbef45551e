Placement on the outline at 1.6:1
=================================

The slice outline was solved from measured area for a die at 1.6:1 (flow at
``f9e8330``): slice 178.2 x 69.39 um, die 381.72 x 236.25 um (1.62:1), spine
85 um, channels 11.88 um.

============= ======= ====== ====== ======================
Level         WNS     TNS    Util.  Outline
============= ======= ====== ====== ======================
``pds_slice`` +47.0   0      49.9%  178.2 x 69.39 um
``pds``       +63.1   0      66.3%  381.72 x 236.25 um
============= ======= ====== ====== ======================

Placed utilization of the slice is below 53% by design, since the tree, hold
buffers and repair still come. The routed slice measured 52.5% (run 04). The
worst slice path became a 32-bit counter increment (47.0 ps), the update
stage met by 71.1 ps, and the lookup by 220.3 ps. The floorplan and scan check
passed at both levels.
