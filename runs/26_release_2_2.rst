Release 2.2: register port and retention repairs
================================================

Two faults of the RTL, present in releases 1.0 to 2.1, were repaired in
``eco/release_2.2.patch`` on top of release 1.1's patch, and release 2.1
was laid out afresh with them in ``build/repair`` (``repair.mk``), with its
flow, spares, constraints and limits in release 1.1's outlines, pins and
pin order. An ECO on release 2.1's spares was not taken: restarting the
ages touches the clear term of all 256 age flops of each slice, which is
more than its 320 spare cells can carry. Timing figures are the flow's own
stage reports unless sign-off or the project's checks are named. All runs
were on a new machine at the grade's 8 threads.

The faults and their tests
--------------------------

- A core reset during a register access. The core side cleared its
  acknowledge and busy flags with the reset while the request was still
  high, so the level that crossed to ``clk_reg`` could fall after it had
  been caught or last one core cycle, and the ``clk_reg`` side completed on
  whatever its synchronizer caught, with read data that the same reset had
  cleared.
- A ``RETAIN`` write that raises the retention time. A write restarted only
  the tick period, and an age that had reached 2 under the old time stayed
  there, so a closed context could be reclaimed long before the new time.

The repair bench ``tb/pds_repair_tb.sv`` (in the patch) checks both at the
pins. ``test=reg_core_reset`` resets the core at every core cycle from the
edge that registers a request to ten cycles past the undisturbed
acknowledge, for reads of ID, CTRL and RETAIN and a write of RETAIN, and
checks that ``reg_ack`` never rises while ``rst_core_n`` is low nor falls
while ``reg_req`` is high, the read values, and that the write lands.
``test=retain_restart`` runs the reported case in two slices: RETAIN = 1,
119 contexts open, context 0 closed and left 2,148 cycles, RETAIN = 16, two
new keys, then a third 100 cycles later, which must take index 121, with
``RECLAIMED`` at 0 and a late duplicate of context 0 still finding it; its
second phase checks the reclaim falls within 2T plus the reclaim's own
cycles of the write.

================================== ================== ===================
Test                               Release 1.1's RTL  Release 2.2's RTL
================================== ================== ===================
reg_core_reset, 850 MHz            75 of 149 fail     0 of 149
reg_core_reset, 1 GHz              84 of 165 fail     0 of 165
retain_restart, both clocks        4 of 5 fail        0 of 5
bench's 12 runs, both clocks       pass               pass
================================== ================== ===================

On release 1.1's RTL ``reg_ack`` rose during the reset for resets 8 to 26
core cycles after the registering edge at 850 MHz, reading 0 and at the
end the value from before the reset, writes in that range were lost, and
for resets 8 to 16 ``reg_ack`` also fell while ``reg_req`` was high. The
new key took index 0 and the late duplicate got ``NO_CONTEXT``. On the
repair ``RECLAIMED`` stepped 32,621 to 32,866 cycles after the write's
acknowledge at 850 MHz (2T plus 8 is 32,776; the slices are polled in turn,
about 180 cycles apart), and a scratch copy that reclaimed at 3T failed the
second phase. Register timing on both designs at both clocks (RTL, twelve
phases of ``clk_core``): ``reg_ack`` rises at the third ``clk_reg`` edge
after the registering edge; it falls one edge after ``reg_req`` is first
sampled low on the repair and three on release 1.1; after ``rst_reg_n``
rises the first request is registered at the fifth edge; a request waiting
through a core reset is acknowledged at the fifth edge after
``rst_core_n`` rises on the repair and the fourth on release 1.1.

The repairs
-----------

- ``pds_reg_port``: a third ``pds_reset_sync``, on ``clk_reg`` from
  ``rst_core_n``, blocks taking an acknowledge and clears the acknowledge's
  synchronizer while the core is in reset. The request to the core falls at
  the edge that takes the acknowledge, and ``reg_ack`` holds until
  ``reg_req`` falls and the core's acknowledge is low. A new request waits
  for that. ``pds_regs``' read data have no reset.
- ``pds_regs`` raises ``cfg_retain_tick`` and ``cfg_retain_off`` together
  for one cycle at a RETAIN write and sends no tick with retention off;
  ``pds_free_list`` takes the pair as a restart, clears every age and holds
  the off level through it. The slice's ports are unchanged.

Layouts
-------

Each build that decided something, in order:

1. The RTL alone on release 2.1's flow. The project's checks failed twice:
   slice utilization 53.7% with spares (53.5% at most; 53.39% without) and
   flat ``clk_core`` skew 111.4 ps at SS. Synthesis gave 25,038 slice
   cells against release 2.0's 25,159, and 4,276.8 um2 at placement after
   the downsizing against 2.1's 4,271.1, but the routing stage's hold repair
   padded 1,190 endpoints that already met its 10 ps margin with 635
   buffers (0.6% of the cell area). The skew came from one leaf of 18 close
   queue registers, 30 ps after every other register, below a tree net
   whose spare buffer stood at its group 75 um away.
2. The slice's hold repair at global route mends only the ends under the
   margin, and each spare clock buffer stands by its net's driver. Checks
   passed (utilization 52.9% and 52.56%, skew 91.2 ps), but the slice's
   sign-off failed ``electrical``: the placement repair had hung a gate on
   ``cnt_wdata[3]`` and ``[4]`` beside new buffers.
3. The slice's port nets are held after buffering. The first try held the
   clock net too, which refused the spare flops; the next held the shift
   enable, whose tree then broke the slew limit at 17 pins (sign-off). The
   clocks and the shift enable now stay free, and the slice of this step is
   the slice of record (its layout repeated byte for byte in every later
   build). With it the top missed flat hold by 1.0 ps on ``ack_ready`` into
   the acknowledgment queue's read enable (+5.0 ps on the top alone, +28.4
   ps of setup); a hold margin of 12 ps at the ECO added 937 cells and left
   that path as it was, so the ECO instead slows input paths under 12 ps of
   hold by threshold voltage while 10 ps of setup stays.
4. The next top missed flat setup by 11.6 ps on ``cls_ready`` into the close
   queue's read enable (+7.2 ps alone). Flat timing counts the port budgets
   from the mean over all registers, most of them in the slices, which the
   block-clock allowance set 15 ps after the top's registers (18.9 ps on
   that build). With no allowance, every project check passed (skew
   92.6 ps), but the top's sign-off failed ``clocks``: the far spare groups'
   flops had up to 113 ps of clock slew at TT, their buffers at the nets'
   drivers driving up to 75 um of wire.
5. A BUFx12f in the BUFx4's place still gave 72 ps (the wire's resistance
   sets it), and its changed tree put the function's own pins 101.7 ps
   apart. Back on the BUFx4, a group more than 30 um from its buffer (22 of
   26) got a second buffer once the tree is evened out, which leaves the
   tree itself as built: at the group's centre the flat skew was 104.5 ps,
   halfway along the wire 99.3 ps, with clock slew at most 42.8 ps at TT.
   That is the layout of record.

Layout of record
----------------

Commit ``e09f987`` at 8 threads.

=============================== ===================== =====================
Figure                          Slice                 Top
=============================== ===================== =====================
Cells at synthesis              25,038                15,413
Global route overflow (edges)   29                    80
Flow, setup / hold              +11.9 / +5.3 ps       +23.0 / +10.5 ps
Sign-off, setup at SS           +20.1 ps              +24.5 ps
Sign-off, hold (FF)             +2.4 ps               +11.3 ps
Utilization                     52.9% with spares,
                                52.61% without
SLVT share                      4.1%                  7.8%
Spare reach                     26.5 um (30)          38.3 um (40)
Power at SS, workload           46.96 mW              222.9 mW (block)
Static IR drop                  0.23%                 2.13% (VDD)
=============================== ===================== =====================

The top's ECO moved 4 input-path cells to LVT, added 162 hold cells and
slowed one cell for hold on an input path; the tree took 4 block clock
buffers and 22 spare clock repeaters.

The project's checks (``make checks-2.2``) all pass: flat timing setup
+11.9 ps at SS and hold +5.3 ps at FF, flat ``clk_core`` skew 99.3 ps at SS
and 54.0 ps at FF over 27,720 pins (both ends spare flops; the function's
own pins 53.8 ps and 37.4 ps), scan, the four-state reset run, SLVT,
utilization, rules, views, the spare inventory and both abstracts against
release 1.1's. The slice's equivalence with the RTL passed after global
placement.

Sign-off::

    SIGNOFF PASS pds_slice_2_2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pds_2_2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both were run with ``--record``, which wrote their rows of
``runs/signoff.csv``; the slice's run was on the slice of step 3, which every
later build repeated byte for byte (DEF ``4f1beb14...``). Mutants were 30 of
30 and control 20 of 20 at both levels, coverage 100% of lines and branches
(1,118 lines and 346 branches at the top). The top's IR drop is 2.13% on
VDD and 1.79% on VSS, its power 222.9 mW at SS on the workload. The bench's
runs took 51 s in all with the repair bench, over the 40 s that the sign-off
command advises.

CI (``.ci/run``) passed on a clean clone of ``e09f987`` with an empty home
folder in 15 min 16 s, beside the top's sign-off.

Release bars
------------

``signoff run --release`` on the same build, one level at a time::

    SIGNOFF PASS pds_slice_2_2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pds_2_2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's mutants were 30 of 30 and its control 19 of 20 by the design's
own bench (the survivor is the known counter-reset mutant, which the slice's
counter bench and the CI proof cover); the top's 30 of 30 and 20 of 20. The
record check compared both runs with the rows written above.

Older releases on the same scripts
----------------------------------

Every new step is guarded by a setting that only release 2.2's settings
set. On this machine ``make`` rebuilt release 1.0 and release 1.1's ECO with
run 16's layouts byte for byte (slice DEF ``3d8b3ecb...``, top DEF
``bf7c502f...``, top GDS ``7e4910fe...``, ECO slice DEF ``cfa0a3ac...``,
ECO top GDS ``1f983940...``), the top last with the scripts of commit
``805abd4`` (the held port nets and the ECO's threshold step in place), and
``make spares-layout`` rebuilt release 2.1 with run 24's six SHA-256 (slice
DEF ``d932e230...``, GDS ``119a647e...``, LEF ``27e6f8ef...``; top DEF
``69f329bf...``, GDS ``a320da5f...``, LEF ``e984ef30...``) with the scripts
of commit ``4354000``. Neither was built again after the spare clock
repeaters of commit ``e09f987``, which only release 2.2's top settings turn
on.

Not run, or open
----------------

- The slice's hold at sign-off is +2.4 ps at FF, against release 2.1's
  +7.6 ps, now that its hold repair keeps no more than the margin.
- Release 2.2's utilization without spares is 52.61% against the 52.5%
  floor.
- The repair bench runs in CI and in sign-off as an extra bench, which the
  release bar does not count.
