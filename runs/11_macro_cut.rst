Crossings at the macro cut, and the top's global-route overflow
================================================================

Run 10 left the top's global routing with 174 gcell edges over the router's
adjusted capacity, all at the spine centre, while detailed routing ended
clean. The review's case R5 (spine centre tracks) also asked for the count
of nets that cross the spine through the top's register files, which had
not been measured. This run measured it, looked at where the overflow lies,
and tried three changes at global route. None was kept. The layout is run
10's, byte for byte.

Where the overflow lies
-----------------------

Every overflowing edge is one track over the adjusted capacity, and the
router reports free tracks on each. Before repair on global routes there
are 81 such edges, 70 of them on M6. They lie over and beside the
acknowledgment-queue pair (x from 179 to 219 um, y from 104 to 180 um), where
the register files close M1 to M4 over 33.6 um of the spine's 85 um, so M6
is the only horizontal layer across them.

The routing stage now writes the cut count into ``route.txt``: the nets
with a horizontal wire that spans a vertical line through the middle of
each top register file inside the spine, and the horizontal tracks there
(off the reserved tracks, and on M2 and M4 only where the macro leaves them
open)::

    nets across the spine at x = 184.49 um       1954 on 3467 tracks (M2 1332, M4 1072, M6 1063) through u_ack_queue.u_ack_queue_high.u_macro
    nets across the spine at x = 192.96 um       1844 on 3467 tracks (M2 1332, M4 1072, M6 1063) through u_ack_queue.u_ack_queue_low.u_macro
    nets across the spine at x = 219.32 um       1730 on 3728 tracks (M2 1477, M4 1188, M6 1063) through u_close_queue.u_close_queue_ram.u_macro

The plan expected about 1,460 crossing nets on about 2,100 tracks of M4
and M6. M4 and M6 give 2,135 tracks at the cut. A one-off count at the pair's
middle (x = 189 um, 1,856 nets), tracing each net through buffers to its
ends, found 1,026 payload nets, 473 to or from slice pins and 349 local to
the logic around the macros. The extra nets over the plan are therefore the
spine's own wiring, which the plan left out.

Trials at global route
----------------------

Each trial ran from the run-10 databases in a scratch copy, at 4 threads.

=============================================== ========= ========= =========
Trial                                           Overflow  Overflow  Setup on
                                                before    after     global
                                                repair    repair    routes
=============================================== ========= ========= =========
As built (run 10)                               81        174       +46.3 ps
Spine 90 um instead of 85                       52        125       +36.4 ps
A full global route after the repairs, at both  77        79        +28.1 ps
levels
No layer adjustment on M6 and M7 over the       466       533       +46.3 ps
slices and the register files
=============================================== ========= ========= =========

A taller spine gained about six edges a micron before repair. Clearing the
overflow that way would take a spine of about 100 um and a die of about
1.48:1, against the statement of work's 1.6:1. The full route after the
repairs took the count from 174 to 79 but cost 18 ps of setup, and it leaves
edges of the same kind at the same place. The region adjustment lowered the
M6 and M7 capacity that the router reported, instead of raising it over the
blocks, and the overflow before repair grew from 81 to 466 edges. It was not
looked into further.

The overflow stays as a known item in the README. Detailed routing starts
on the routability check against the real tracks, which passes, and ends
with no violation.

Sign-off
--------

The cut count changed the routing script, so both levels were built again
at 8 threads. Their DEF and GDS files came out byte for byte as in run 10,
and both levels were signed off in full at commit ``1c7a2ab``, the slice
first, with the same figures as run 10::

    SIGNOFF PASS pds_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pds: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks passed on the same build (flat setup +35.6 ps and hold
+7.8 ps, flat ``clk_core`` skew 58.3 ps at SS and 41.6 ps at FF).

What was not checked
--------------------

The trials were judged at global route only; none was routed in detail or
signed off. The cut count covers horizontal wires inside the spine, so a
net that crosses the line twice counts once, and vias on the line are not
counted.
