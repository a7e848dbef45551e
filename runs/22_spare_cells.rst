Release 2.1: spare cells in the 1 GHz grade
============================================

Spare groups were added to the grade's flow as a placement-stage step
(``flow/spare_procs.tcl``), off unless a level's settings name groups, and
laid out at both levels in ``build/1ghz_spares`` at the grade's 8 threads.
This record lists the builds that decided something, in order. Timing
figures are the flow's own stage reports unless sign-off is named.

Release 2.0 unchanged
---------------------

With the spare step and every later change in place, ``make grade-layout``
rebuilt release 2.0 and its six layout files had run 21's SHA-256: the
slice's DEF ``705798cc...``, GDS ``a6872e77...`` and LEF ``6b79032d...``,
and the top's DEF ``19a4faa1...``, GDS ``9c6cb27a...`` and LEF
``9b151503...``. The spare step, the top's spare clock buffers and the
ECO's step-down of hold cells run only where release 2.1's settings ask for
them.

Slice
-----

Sixteen groups on the plan's grid: a row of eight at the middle of the
29.4 um band of rows under the macro pairs, 22 um apart, and two rows in
each of the four channels beside the pairs. On release 2.0's routed cells
the farthest cell was 26.1 um from a group's centre; on release 2.1's it is
26.4 um (30 allowed).

Sixteen groups are 36.9 um2, 0.31 points of the core, which on release
2.0's 53.1% leaves about 6 um2 below 53.5%. Five builds downsized, before the spares go in, every cell with a setup slack of at
least a threshold from 100 to 300 ps, giving back their size to cells left
on a path under 100 ps: they ended between 53.2% and 53.4%, within the
spread of the repairs that follow, and taking power recovery in place of
downsizing gave no less area. The 300 ps threshold kept the most slack:
362 cells downsized, 4,281.3 to 4,271.1 um2 of cells at placement. The
routed slice stands at 53.3% with spares and 53.00% without them.

The slice's spare flops are sinks of the ``clk_core`` tree, which the
builder balances as before: setup +18.4 ps, hold +8.8 ps, skew 52.2 ps at
SS in the flow's report of the routed slice.

Top
---

Twenty-two groups as the plan first gave them (two rows of ten along the
spine and one in each channel's far half) left cells at the channel mouths
and between the acknowledgment and close queues 40.4 um from a group on
release 2.0's routed cells, and a first build with 24 groups left 45.1 um
there. Two rows of eleven, with the middle column on the channels' axis,
the two channel groups, one below the spine and one between the two queues
(25 groups) left 38.9 um on release 2.0's cells.

What the top met, build by build:

- Spare flops built into the tree with the function's registers: the
  tree came out 50 ps shorter at SS against the slices' clock pins, since
  the spine's registers stand near its middle and the spares stretch the
  tree's reach; slice chains' ``scan_out`` then missed their 300 ps budget
  by 21 ps on global routes. The spare flops' clock pins now come off
  before the tree is built and join it afterwards.
- Joined straight to the nearest ungated leaf net: the far groups' flops
  had 125 ps of clock slew at TT (sign-off's ``clocks``). Each group's
  flops of one clock now get a ``BUFx4`` of their own.
- With the buffers: the shift enable's tree, whose cells made way for the
  groups, broke the 320 ps slew limit at six pins (329 ps, sign-off's
  ``electrical``). It is now repaired on its own after the groups go in,
  with every other net held.
- A group 2 um from the acknowledgment queue's pin edge: the queue's read
  enable missed setup by 7.6 ps at sign-off. Groups now keep 10 um and more
  from the register files' pin edges. Of three placements of the middle
  groups that closed in the flow, one left a cell 40.8 um from a group and
  was not taken.
- Eight spare buffers on one leaf net: 65 ps of clock slew at TT at the
  core reset synchronizer on that net (sign-off's ``clocks``). A net now
  takes a limited number of spare buffers.
- One buffer a net, chosen by distance first (commit ``b367c56``): sign-off's
  electrical, slack and clocks passed (+22.7 ps setup, +13.3 ps hold), but
  the project's flat skew check failed at 128.0 ps at SS over 27,716 clock
  pins, with the function's own pins spread over 87.3 ps: spare buffers
  fed from other spare buffers and from the register files' buffers put
  the latest spare flops at 513 ps and the earliest at 385 ps. The buffers
  now hang on nets of the tree proper, chosen by their estimated arrival
  against the registers' mean (spread 80.5 ps, skew check passing).
- That build missed flat setup by 9.6 ps on ``ack_ready`` into the
  acknowledgment queue's read enable (sign-off: -8.0 ps), with the register
  files' clocks 7 to 13 ps earlier than before. Hanging the spare buffers
  before the register files, so that those take their places on the tree
  as it finally stands, left the same path at +3.4 ps in the flow: its
  hold repair had put an ``HB4xp67`` of 166 ps at SS on it, which left
  22 ps of hold at FF, and the ECO's own hold repair a buffer ahead of it
  on the shared input. The top's ECO now steps hold cells down on paths
  within 30 ps of missing setup while 12 ps of hold stays: on that build
  two stepped down and the flow's worst setup went from +3.4 to +8.8 ps
  (commit ``38f320a``).
- That build passed the project's skew check (92.8 ps at SS) but missed
  flat setup by 17.3 ps at SS on event inputs into
  ``u_evt_in.stage_slice``, where the flow read +10.0 ps on the same wires.
  The flow's stages read the constraints before they had wires, and the
  port budgets count from the register clock pin nearest the mean arrival
  (the sign-off command's SDC procedure): without wires that was a register behind
  the header input's clock gate, whose late arrival on the extracted wires
  is 448.0 ps against the registers' mean of 440.5 ps early and late
  midway, while flat timing, which reads the wires first, counts from a
  pin at 475.3 ps. The route, ECO and finishing stages of release 2.1's top
  now read the constraints again once wires are estimated or extracted
  (commit ``cc84ee0``). Release 2.0's stages still read them once, and its
  sign-off and flat timing passed on its own reference.

Layout of record
----------------

Commit ``cc84ee0`` at 8 threads. The top's global route: 175 overflowing
gcell edges of the router's adjusted capacity, routable within the real
tracks, setup +2.7 ps and hold +19.1 ps on global routes; detailed routing
left no violation. The ECO moved 8 input-path cells to LVT, added 158 hold
cells and stepped one down.

=============================== ===================== =====================
Figure                          Slice                 Top
=============================== ===================== =====================
Setup at SS (flow)              +18.4 ps              +19.0 ps
Hold (flow, worst corner)       +8.8 ps               +10.9 ps
Spare groups, cells, area       16, 320, 36.9 um2     25, 500, 57.6 um2
Reach (limit)                   26.4 um (30)          38.8 um (40)
Standard cells, spares apart    30,723                26,655
SLVT share                      3.5%                  9.8%
Utilization                     53.3%, 53.00% without (no target)
=============================== ===================== =====================

Flat through the hierarchy (``scripts/check_flat_timing.py``), ``clk_core``
setup is +16.2 ps at SS (the close queue's read enable) and hold +8.8 ps at
FF (a slice's stash key scan input); the flat ``clk_core`` skew over 27,716
clock pins is 98.6 ps at SS and 65.5 ps at FF, with the earliest and latest
pins both spare flops of the top (388.5 ps at group r2c9, 487.1 ps at
r2c11); the function's own pins span 403.0 to 473.8 ps at SS (70.8 ps)
and 242.4 to 288.7 ps at FF (46.3 ps).

Sign-off
--------

Each level was signed off whole and once with ``--record``, the slice first
(on the slice that every build from ``b367c56`` on made byte for byte, DEF
``d932e230...``, GDS ``119a647e...``), in 13 min 21 s and 34 min 17 s with
other jobs beside them::

    SIGNOFF PASS pds_slice_1ghz_spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pds_1ghz_spares: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ===================== =====================
Figure                          Slice                 Top
=============================== ===================== =====================
Setup at SS, ``func``           +24.7 ps              +17.9 ps
Hold (worst corner, FF)         +7.6 ps               +11.7 ps
Power at SS, workload           46.6 mW               221.4 mW
Static IR drop, VDD / VSS       0.234% / 0.232%       2.133% / 1.786%
Cell area                       4,570.0 um2           3,926.8 um2
Coverage, lines / branches      100% / 100%           100% / 100%
Mutants, all / control          30 of 30, 20 of 20    30 of 30, 20 of 20
Bench                           1,000 Mpps, 11 cycles 1,000 Mpps, 11 cycles
=============================== ===================== =====================

The top's ``levels`` check read the slice's report from sign-off's default
folder. A first whole run of the grade's top in this run gave its report
another folder and failed ``power``, ``ir`` and ``levels``, which read the
slice's report from the default folder; a first run of release 2.1's top
lost ``bench``, ``design``, ``coverage`` and ``gatesim`` when a make target
started beside it re-copied ``build/eco/src`` (README, Status). Both were
run again alone.

Release 2.0's records
---------------------

``runs/signoff.csv`` held release 2.0's top figures from run 20, whose top
was placed on an earlier slice build's views. From the layout of record
(run 21's, which ``make grade-layout`` rebuilt here byte for byte) both
grade levels were signed off again with ``--record``::

    SIGNOFF PASS pds_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pds_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's rows came out as they were. The top's rows now hold setup
+11.6 ps, hold +8.5 ps, 221.1 mW, 3,873.5 um2 of cells and 799,878 um of
wire (run 20: +17.3 ps, +6.6 ps, 221.1 mW, 3,861.7 um2, 800,635 um).
