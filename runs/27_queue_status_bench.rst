Run 27: the queue status bench
==============================

``STATUS`` bits 23:16 count the close records not yet taken at the port,
saturating at 64 (interface, Registers). The close queue forms the count
from its skid and macro entries and the records of its output stage. The
design's bench reads the field at rest, with the close queue full, and with
``ack_ready`` low while close records flow, so no reading falls where the
output stage holds a record and the queue is below saturation, and a close
queue that subtracts the output stage's records from the count, in place of
adding them, passes it. Run 27 adds the test that reads the field there. It
changes no RTL, and no layout or sign-off of record was run again.

The bench
---------

``tb/pds_queue_status_tb.sv`` (module ``pds_queue_status_tb``, run
``test=close_entries``) drives the top at its pins. After both resets it
reads ``STATUS`` at rest, holds ``cls_ready`` low and sends 68 one-packet
connections one at a time over the four slices, each on a key of its own in
way 0, so that each is delivered into its slice's next context and retires
at once with one close record of reason 0. Forty cycles after each header is
accepted it reads ``STATUS``: the close entries must equal the records sent,
saturating at 64, the acknowledgment entries 0 (``ack_ready`` stays high),
and ``INIT_DONE`` 1. The first two records wait in the output stage, the
next in the macro and its skid. Dispatch keeps taking headers with 68 held,
as the skid and macro then hold 66 records and the queue space rule stops
headers only beyond 68, keeping 4 of their 72 places for the next two edges
(specification, Acknowledgment and close paths). It then raises
``cls_ready`` until one record is taken, 68 times, and reads ``STATUS``
after each. The records taken must be the connections' own, key, local
identifier and reason, in their order, and every decision must be
``DELIVER`` in the expected context within 14 cycles. A watchdog ends the
run at 200 us.

The bench is an extra bench in the top's sign-off configurations
(``signoff/pds.toml``, ``pds_eco.toml``, ``pds_1ghz.toml``,
``pds_1ghz_spares.toml`` and ``pds_2_2.toml``), with the bench package of
the same release's sources. The sign-off's coverage and mutants checks run
it, so CI's function steps of releases 1.0, 1.1 and 2.2 do; its bench check
and its gate-level runs take the design's own bench alone, and the release
bar does not count it.

Results
-------

On the RTL, with ``signoff run CONFIG --only lock,design,coverage`` (each
with its own ``--out``), the run passed for every configuration:

========================= =========== ============================= ==============
Configuration             Period      Result                        clk_core cycles
========================= =========== ============================= ==============
``pds`` (release 1.0)     1.176 ns    0 mismatches, 68 records      15,323
``pds_eco`` (1.1)         1.176 ns    0 mismatches, 68 records      15,323
``pds_1ghz`` (2.0)        1.0 ns      0 mismatches, 68 records      17,983
``pds_1ghz_spares`` (2.1) 1.0 ns      0 mismatches, 68 records      17,983
``pds_2_2`` (2.2)         1.0 ns      0 mismatches, 68 records      15,243
========================= =========== ============================= ==============

The run took 2.2 s of wall time with line coverage on.

``signoff run signoff/pds.toml --only lock,design,bench,coverage,mutants``,
CI's function step of release 1.0, passed in 3 min 18 s beside other jobs::

    PASS  bench        17 of 17 items passed, 43 s
    PASS  coverage     3 of 3 items passed, 54 s
    PASS  mutants      2 of 2 items passed, 196 s

CI (``.ci/run``) passed on a clean clone of ``7ea33b6`` with an empty home
folder in 9 min 45 s; the coverage and mutants checks of its function steps
ran the bench on releases 1.0, 1.1 and 2.2 and passed.

With the fault
--------------

On a scratch copy of the tree with ``rtl/pds_close_queue.sv`` line 141
changed to ``assign waiting = used - 8'(out_held);``, the same function step
of release 1.0 failed in its coverage and mutants checks, and the coverage
check of release 2.2's configuration failed on the patched copy, which takes
the line unchanged::

    PASS  bench        17 of 17 items passed, 44 s
    ERROR coverage     1 of 2 items passed, 47 s
            error run: run test=close_entries of pds_queue_status_tb does not pass: BENCH FAIL, ...
    ERROR mutants      0 of 1 items passed, 109 s
            error run: with no mutant on, run test=close_entries of pds_queue_status_tb does not pass ...

Release 2.2's run at 1.0 ns gave 134 mismatches in its 137 readings of
``STATUS``; only the readings at rest, at 68 records and after the last
record was taken agree::

    MISMATCH close_entries: STATUS close entries with 1 held back is 64, expected 1
    MISMATCH close_entries: STATUS close entries with 4 held back is 0, expected 4
    MISMATCH close_entries: STATUS close entries with 64 held back is 60, expected 64
    MISMATCH close_entries: STATUS close entries with 60 left after one is taken is 56, expected 60

What is open
------------

- The queue status bench is an extra bench, like release 2.2's repair
  bench: the release bar does not count it, and the sign-off's gate-level
  runs do not run it.
- Run 26's sign-off and release bars of release 2.2 ran before it. Its
  layouts were built again here with ``make repair-layout`` at 8 threads in
  4 min 39 s (slice DEF ``4f1beb14...``, run 26's; top DEF
  ``450cd305...``, which run 26 did not record), and ``signoff run
  signoff/pds_2_2.toml --only lock,design,gatesim`` passed on them (24 of 24
  items, the design's bench only); no full sign-off was run.
- The acknowledgment entries are read here only while ``ack_ready`` is
  high; the design's bench reads them with ``ack_ready`` low.
