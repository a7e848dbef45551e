Closure at the locked outline
=============================

The locked limits gained a goal on ``die_area_um2`` at each level: at most
12,420 um2 for the slice and 90,500 um2 for the top. Run 12's outline
(12,630.4 and 90,965.8 um2) failed both. This run rebuilt the slice at the
specification's 53% and the top around it, mended the two sign-off failures
that the new outline brought out, located the global-route overflow of both
levels, and tried the acknowledgment queue off the payload bus's path. All
runs are at 8 threads unless stated.

Outline
-------

The slice's outline counted 1.28 times the synthesized cells and taps (1.19
from synthesis to placement, times 1.08 for the tree and hold buffers, both
from the first placement). The routed slice of run 12 shows what the frozen
RTL really grows to: 3,625.4 um2 of synthesized cells and 54.0 um2 of taps
became 4,560.0 um2 of cells and taps, 1.24 times as much. With 1.24 the
floorplan derives the core as (1.24 x 3,679.4 + 1,685.4) / 0.53 = 11,788 um2
and picks the height that brings the top nearest 1.6:1.

============================ ============================ ============================
Figure                       Run 12                       Run 13
============================ ============================ ============================
Slice die                    176.53 x 71.55 um,           178.20 x 69.39 um,
                             12,630.4 um2                 12,365.3 um2
Slice core                   12,099.3 um2                 11,835.2 um2
Slice utilization (routed)   51.6%                        53.0%
Top die                      378.13 x 240.57 um (1.57:1), 381.72 x 236.25 um (1.62:1),
                             90,965.8 um2                 90,181 um2
Top channels                 11.63 um                     11.88 um
============================ ============================ ============================

Sign-off's goals pass at both levels::

    goals die_area_um2 | 12365 (at most 12420)
    goals die_area_um2 | 90181 (at most 90500)

The project's utilization check now holds the slice to 53% within half a
point instead of two points. A slice at 52.2% and a floorplan projection at
52.0%, which the old bound passed, fail in the new test cases. The routed
slice reads::

    PASS  utilization: 53.0% (4536 um2 of cells, 54 of taps and 1685 of macros over a 11835 um2 core; fill left out; target 53% within 0.5 points)

Closure by class
----------------

The first sign-off at the new outline (commit ``718d45c``, layouts as the
flow first built them) failed two items at the slice, and the top failed
only for want of a signed-off slice::

    FAIL  clocks       8 of 10 items passed, 208 s
            fail slew/func/TT: 62.218 ps (at most 60), u_free_list.g_context[72].location_entry[8]$_DFF_P_/CLK; 2 of 6007 pins over
    FAIL  record       14 of 16 items passed, 0 s
            fail core_area_um2: 11835, recorded as 12099 (within 242)
            fail die_area_um2: 12365, recorded as 12630 (within 253)
    SIGNOFF FAIL pds_slice (not signed off): 27 passed; failed: clocks, record; ...
    SIGNOFF FAIL pds (not signed off): 29 passed; failed: levels; ...

- **Clock slew at TT.** The free list's location gates drive their nine
  registers directly (an ICGx5, without the tree builder's buffer). In
  context 72 two of the nine registers stood 32 um from the other seven,
  and the gate's box with its registers spanned 48.5 um (half-perimeter),
  which gave 62.2 ps at TT at the far two. Cause: direct drive was chosen by
  fan-out alone. Fix: a gate drives its registers directly only if that box
  spans at most 40 um (``gate_direct_span``), and a wider one keeps the
  builder's buffer; 86 gates still drive their registers directly. Worst
  clock slew at TT: 62.2 ps before, 48.2 ps after. The slice's trunk check
  still passes (213 trunk nets, 6,855 of 6,918 um on M4 and M5). Setup fell
  from +40.1 to +23.0 ps. The worst path now runs from the ``cnt_sel`` port
  into the counters, whose clock arrives 26 ps before the mean of the port
  registers (228.7 against 255.0 ps at SS in the flow's report).
- **Record.** The slice's area figures moved with the outline by design.
  The final runs were made with ``--record`` and ``runs/signoff.csv`` holds
  their figures.
- **LVS short at the top.** With the new slice, the top's sign-off failed
  ``lvs`` (the run was stopped there)::

      FAIL  lvs          6 of 7 items passed, 425 s
              fail shorts: 1 shorts: _06585_ to the inside of u_slice3

  The slice's LEF abstract closes M5 from two pitches above the pins, and
  leaves the band of the pins open for the top's wires. A slice net
  (``net1783``) had an M5 wire that started 0.144 um from the edge, inside
  the band, and the top routed ``_06585_`` over it. A first fix closed the
  whole band but for a column over each pin, widened by the M5 spacing. The
  top's detailed routing then ended with 3,625 violations, 3,608 of them M5
  spacing at the slice pins, since a via's landing on a pin is wider than
  the pin (not committed). The kept fix puts each M5 wire or via shape of
  the slice in the band, of a net other than the pin's own above it, into
  the abstract as an obstruction (8 shapes). The top routed with no
  violation and sign-off reads ``PASS  lvs 7 of 7`` with ``shorts | 0
  shorts``.

Every other class passed at the first sign-off and still passes at the
final one (commit ``b2558eb``):

================================ ======================== ========================
Class                            First sign-off           Final sign-off
================================ ======================== ========================
Setup at SS, slice / top         +40.1 / +48.8 ps         +23.0 / +75.9 ps
Hold at FF, slice / top          +8.2 / +9.2 ps           +9.6 / +11.6 ps
Slew, capacitance and fanout     0 pins over              0 pins over
Clock slew at TT, slice / top    62.2 (fail) / pass       48.2 / 44.4 ps
DRC and LVS                      clean / clean            clean / clean
Static IR drop, slice            0.20%                    0.20% (VDD), 0.20% (VSS)
Static IR drop, top              passed                   1.83% (VDD), 1.53% (VSS)
Reserved tracks, padding, trunks pass at both levels      pass at both levels
Flat setup / hold                +38.0 / +7.7 ps          +30.1 / +10.0 ps
Flat ``clk_core`` skew SS / FF   64.9 / 42.2 ps           60.9 / 40.1 ps
================================ ======================== ========================

Global-route overflow of the slice
----------------------------------

``make overflow-maps`` now writes where each level's global routing
overflows (``route/overflow.txt``, from ``scripts/overflow_map.py``). Run
12 left 153 edges. At the new outline there are 70, each one or two tracks
over the adjusted capacity and none over the real tracks::

    Global-route overflow of pds_slice in build/pds_slice/route: 70 gcell edges over the adjusted capacity, 75 tracks in all, at most 2 on one edge
    by direction: 70 vertical
    by layer, first global route of the stage (before repair): M3 45, M5 12
         66  in the rows, away from the register files
          4  over u_bitmap_low.u_macro
         30  (150, 30)
         19  (140, 30)
         15  (160, 30)
    units that those nets join, by edge crossings (a net joining two units counts for both)
        191  u_ctx_update (100 nets)
         95  u_bitmap_high (50 nets)
         32  u_bitmap_low (18 nets)

All of it lies in the rows just east of the bitmap pair (x from 140 to
170 um), at the height of the register files' lower edge (y from 30 to
40 um), on M3. The cells there are the context update's bitmap logic (AND
and AO trees on the 128-bit window: of the 1,027 cells in that box, 978
have no unit name and 49 are ``u_ctx_update`` registers). Of the 550 nets
through the edges, 50 join ``u_bitmap_high``, whose pins face west while
its logic stands east of the pair, so they pass under the pair. The cells
fill 51.3%, 45.5%, 44.0% and 43.8% of the four channels from west to east,
so the east channel is the emptiest and a wider one has no density to
relieve; the pair's pins must face
outward (R0 and MY, back to back) by the plan. No floorplan, pin or macro
change was found that removes the cause, and none was run. Detailed
routing ends with no violation.

Global-route overflow of the top: the acknowledgment queue off the bus
----------------------------------------------------------------------

At the new outline the top's global routing left 164 edges over the
adjusted capacity with the queue pair in the spine (commit ``718d45c``),
and 139 in the final build. The trial stood the pair one above the other
in the channel between the north slices, on the way from the merge to the
north-edge pins, so that it closes no layer across the spine (the high half
flush with the core's north edge, pins west; the low half below it, pins
east, dipping 5 um into the spine). The close queue kept its place. It
ran from the same slice views at 6 threads to global route
(``register_file_site north_channel``, kept as a setting):

=============================== ================= =================
Figure at global route          Pair in the spine Pair in the channel
=============================== ================= =================
Overflowing edges               164               179
Tracks over                     174               201
Setup on global routes          +42.7 ps          +13.9 ps
Hold on global routes           +19.9 ps          +19.3 ps
Slew violations                 0                 3 (460 ps)
=============================== ================= =================

The overflow moved to the channel's foot: 71 horizontal edges at x from 180
to 200 um and y from 140 to 180 um, where the queue's nets enter the 12 um
channel (362 of them pass overflowing edges), and 62 vertical edges beside
the macros, in the strips of 1.1 to 2.4 um where their pins are reached.
Setup fell on the path from ``ack_ready`` into the high half's read enable,
which now runs through three hold buffers up the channel, and three hold
buffers drove long nets into the channel at up to 460 ps of slew. The trial
was not kept.

With the pair in the channel the cut at the spine's centre had the spine's
M2 and M4 free: 2,269 nets on 4,799 tracks (M2 2,071, M4 1,665, M6 1,063).
At the adjusted capacity (M2 and M4 at 75%, M6 at 90%) that is about 46
tracks a micron, so the crossing nets would need about 49 um of spine. The
west edge's 1,190 pins still need 71 um, so the pins, not the crossing nets,
would then set the spine.

Final figures
-------------

Both levels were rebuilt at ``b2558eb`` and signed off in full, the slice
first, with ``--record``; the project's checks passed::

    SIGNOFF PASS pds_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pds: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks passed

    setup/func/SS | 0.022981 ns (at least 0), cnt_sel[2] to u_slice_counters.counter[2][4]$_SDFFE_PP0P_/D
    hold/func/FF | 0.009647 ns (at least 0), u_lookup.g_stash[13].key_q[32]$_DFF_P_/QN to u_lookup.g_stash[26].key_q[29]$_DFF_P_/SI
    setup/func/SS | 0.075861 ns (at least 0), cls_ready to u_close_queue.u_close_queue_ram.u_macro/ren_in
    hold/func/FF | 0.011627 ns (at least 0), pld_in[783] to u_payload_pipe.west_stage[783]$_DFF_P_/D
    drop/VDD | 1.8279 % (at most 2), 11.5 mV at u_close_queue.u_close_queue_ram.u_macro (221.908, 143.52)
    drop/VSS | 1.531 % (at most 2), 9.65 mV at u_close_queue.u_close_queue_ram.u_macro (221.908, 143.52)
    PASS  SS/clk_core: 60.9 ps over 27535 clock pins (100 at most)
    PASS  FF/clk_core: 40.1 ps over 27535 clock pins (100 at most)
    RULES PASS pds_slice (final): 0 failed, 0 open
    RULES PASS pds (eco): 0 failed, 0 open
    VIEWS PASS pds_slice: 0 failed, 0 open
    VIEWS PASS pds: 0 failed, 0 open
