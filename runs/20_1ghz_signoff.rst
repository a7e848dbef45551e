1 GHz grade: sign-off
=====================

The layouts of run 19's build D (commit ``b40c5fe``, 8 threads) were signed
off with ``signoff/pds_slice_1ghz.toml`` and then ``signoff/pds_1ghz.toml``,
each run whole and once with ``--record`` to write its figures to
``runs/signoff.csv`` (the slice's first run without it failed only on the
missing record row). The slice took 6 min 15 s and the top 13 min 7 s::

    SIGNOFF PASS pds_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pds_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passed at both levels, and ``levels`` at the top read the
slice's report as PASS.

Figures
-------

=============================== ===================== =====================
Figure                          Slice                 Top
=============================== ===================== =====================
Setup at SS, ``func``           +15.2 ps              +17.3 ps
Hold (worst corner, FF)         +8.1 ps               +6.6 ps
Setup at TT / FF                +120.8 / +172.5 ps    +118.2 / +171.8 ps
Worst setup path                ``cnt_sel[2]`` to     ``ack_ready`` to the
                                ``counter[3][31]``    ack queue's ``ren_in``
Power at SS, workload           46.6 mW               221.1 mW
Static IR drop, VDD / VSS       0.234% / 0.232%       2.13% / 1.79%
Die area                        12,365 um2            90,181 um2
Cells at synthesis              25,159                15,437
Coverage, lines / branches      100% / 100%           100% / 100%
Mutants, all / control          30 of 30, 20 of 20    30 of 30, 20 of 20
Bench                           1,000 Mpps, 11 cycles 1,000 Mpps, 11 cycles
=============================== ===================== =====================

The bench ran every entry at ``+period_ns=1.0``, which sign-off takes from
the grade's design description. Its reclaim phase gives 2 lost header
cycles a reclaim and 986 Mpps at 1 GHz, as the same rule gave 837.6 Mpps at
850 MHz. The top's IR drop is 0.07 points under its share, at the close
queue's register file as in release 1.1; no repair was needed, so the bump
sites and M9 straps are release 1.1's. The block's power is 16.7% above
release 1.1's 189.5 mW.

Project checks
--------------

``make checks-1ghz`` on the same databases::

    ABSTRACT PASS pds_slice: 0 failed, 0 open
    ABSTRACT PASS pds: 0 failed, 0 open
    RESET UNKNOWN PASS pds: 0 failed, 0 open
    SCAN PASS pds_slice: 0 failed, 0 open
    SCAN PASS pds: 0 failed, 0 open
    FLAT TIMING PASS pds (eco top, final slices): 0 failed, 0 open
    SKEW PASS pds: 0 failed, 0 open
    SLVT PASS pds_slice (final): 0 failed, 0 open
    SLVT PASS pds (eco): 0 failed, 0 open
    UTILIZATION PASS pds_slice (final): 0 failed, 0 open
    UTILIZATION PASS pds (eco): 0 failed, 0 open
    RULES PASS pds_slice (final): 0 failed, 0 open
    RULES PASS pds (eco): 0 failed, 0 open

Flat timing through the hierarchy: ``clk_core`` setup +16.2 ps at SS,
hold +7.7 ps at FF (``ack_low`` read enable), ``clk_mac`` +235.2 ps and
``clk_reg`` +811.8 ps setup. Flat ``clk_core`` skew is 58.6 ps at SS and
43.9 ps at FF over 27,539 clock pins. The top's LEF abstract equals
release 1.1's in size, all 2,757 pins and the obstructions of M1 to M9.
The slice's equals release 1.1's in size, all 453 pins, M1 to M4 and the
area that M5's obstructions cover above the first row; below it, in the
pin band, lie the slice's own wires to its pins (576 shapes, release 1.1:
585), which a new route places anew and which are counted, not compared.

Not run or open
---------------

- The top signed off here was placed on the slice's timing views of run
  19's build C, not D. Builds C and D differ only in the slice's clock
  trunk routes, their LEFs are equal, and the top's floorplan, whose inputs
  held the views, came out the same, so the stages after it were not redone:
  their inputs held only the floorplan's database. The slice's views of D
  differ from C's in their delays. Run 21 rebuilt the top from a clean
  clone on D's views, with another layout that also signs off, and its
  figures are the grade's of record. The Makefile now hashes the slice's
  views into every stage of the top.

- The hold margins are thin: +6.6 ps at the top and +8.1 ps in the slice at
  FF, and +7.7 ps flat, against the 8 ps uncertainty already in them.
- The top's global route leaves 155 gcell edges over the router's adjusted
  capacity (release 1.1: 139), over and beside the acknowledgment queue;
  detailed routing ends clean.
- The register files' typical-only views stand behind the worst setup path
  of the top and the IR drop, so both are estimates, as in release 1.1.
