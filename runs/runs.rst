Runs
====

One row per run that decided something, newest last. WNS and hold are the
worst setup and hold slack in ps (setup at SS, hold at SS and FF), from the
flow's reports unless the stage is a sign-off. Overflow is the global
router's count of overflowing gcell edges after repair. Area is the die or,
for the slice, its outline.

=== ============================ ======= ========= ===== ====== ======== ===== ================ ====================
Run Stage reached                Level   Commit    WNS   TNS    Hold     Over- DRC              Area (um)
                                                                         flow
=== ============================ ======= ========= ===== ====== ======== ===== ================ ====================
01  Synthesis                    slice   d4aedee   -530  n/a    n/a      n/a   n/a              n/a
01  Synthesis                    top     d4aedee   +30   n/a    n/a      n/a   n/a              n/a
02  Detailed placement           slice   d4aedee   +80.6 0      n/a      n/a   n/a              212 x 51.6 (core)
02  Detailed placement           top     d4aedee   +85.5 0      n/a      n/a   n/a              449 x 206
03  Detailed placement           slice   f9e8330   +47.0 0      n/a      n/a   n/a              178.2 x 69.39
03  Detailed placement           top     f9e8330   +63.1 0      n/a      n/a   n/a              381.72 x 236.25
04  Routed, GDS, views           slice   41a8111   +17.1 0      +9.7     39    0                178.2 x 69.39
05  Routed, GDS                  top     41a8111   +42.0 0      +1.0     306   0                381.72 x 236.25
06  Whole sign-off (FAIL)        slice   41a8111   +29.5 0      +8.8     n/a   0                178.2 x 69.39
06  Whole sign-off (FAIL)        top     41a8111   +42.8 0      +2.7     n/a   0                381.72 x 236.25
07  Whole sign-off (PASS)        slice   f27dd4e   +29.5 0      +8.8     39    0                178.2 x 69.39
07  Whole sign-off (FAIL, ir)    top     5e8ff1a   +10.2 0      +3.1     215   0                381.72 x 236.25
08  Whole sign-off (PASS)        slice   108a06a   +49.1 0      +6.6     156   0                176.42 x 71.55
08  Whole sign-off (PASS)        top     108a06a   +37.7 0      +6.4     814   0                378.02 x 240.57
09  Whole sign-off (PASS)        slice   7ae9f56   +29.3 0      +5.9     147   0                176.53 x 71.55
09  Whole sign-off (PASS)        top     30dfedc   +74.5 0      +1.5     588   0                378.13 x 240.57
10  Sign-off (FAIL, clocks)      slice   de50c25   +32.8 0      +4.3     134   0                176.53 x 71.55
10  Whole sign-off (PASS)        slice   91bd539   +42.3 0      +7.9     153   0                176.53 x 71.55
10  Whole sign-off (PASS)        top     91bd539   +54.4 0      +12.2    641   0                378.13 x 240.57
10  Whole sign-off (PASS)        top     00b2a67   +54.4 0      +12.2    641   0                378.13 x 240.57
10  Sign-off (FAIL, levels)      top     7093891   +71.0 0      +14.1    174   0                378.13 x 240.57
10  Whole sign-off (PASS)        slice   d2b31f2   +42.3 0      +7.9     153   0                176.53 x 71.55
10  Whole sign-off (PASS)        top     d2b31f2   +71.0 0      +14.1    174   0                378.13 x 240.57
11  Whole sign-off (PASS)        slice   1c7a2ab   +42.3 0      +7.9     153   0                176.53 x 71.55
11  Whole sign-off (PASS)        top     1c7a2ab   +71.0 0      +14.1    174   0                378.13 x 240.57
12  Clean-clone sign-off (PASS)  slice   b719327   +42.3 0      +7.9     153   0                176.53 x 71.55
12  Clean-clone sign-off (PASS)  top     b719327   +71.0 0      +14.1    174   0                378.13 x 240.57
13  Sign-off (FAIL, clocks)      slice   718d45c   +40.1 0      +8.2     59    0                178.2 x 69.39
13  Sign-off (FAIL, levels)      top     718d45c   +48.8 0      +9.2     164   0                381.72 x 236.25
13  Global route, trial          top     d63cb37*  +13.9 n/a    +19.3    179   n/a              381.72 x 236.25
13  Sign-off (stopped, lvs)      top     e65c45f   +70.9 0      +14.5    139   1 short          381.72 x 236.25
13  Detailed route (FAIL, DRC)   top     e65c45f*  +58.7 n/a    +19.1    146   3,625            381.72 x 236.25
13  Whole sign-off (PASS)        slice   b2558eb   +23.0 0      +9.6     70    0                178.2 x 69.39
13  Whole sign-off (PASS)        top     b2558eb   +75.9 0      +11.6    139   0                381.72 x 236.25
14  Clean-clone sign-off (PASS)  slice   cc92b7c   +23.0 0      +9.6     70    0                178.2 x 69.39
14  Clean-clone sign-off (PASS)  top     cc92b7c   +75.9 0      +11.6    139   0                381.72 x 236.25
15  ECO route, trial (FAIL, DRC) slice   0f63086*  n/a   n/a    n/a      n/a   10,024           178.2 x 69.39
15  ECO, whole sign-off (PASS)   slice   0f63086   +22.2 0      +9.3     185   0                178.2 x 69.39
15  ECO, sign-off (OPEN, tool)   top     0f63086   +75.9 0      +11.6    139   0                381.72 x 236.25
16  Clean-clone ECO (PASS)       slice   b21bd30   +22.2 0      +9.3     185   0                178.2 x 69.39
16  Clean-clone ECO (OPEN, tool) top     b21bd30   +75.9 0      +11.6    139   0                381.72 x 236.25
16  Clean-clone 1.0 (PASS)       slice   b21bd30   +23.0 0      +9.6     70    0                178.2 x 69.39
16  Clean-clone 1.0 (PASS)       top     b21bd30   +75.9 0      +11.6    139   0                381.72 x 236.25
17  Clean-clone ECO (PASS)       slice   826489c   +22.2 0      +9.3     185   0                178.2 x 69.39
17  Clean-clone ECO (PASS)       top     826489c   +75.9 0      +11.6    139   0                381.72 x 236.25
18  1.1 timed at 1.0 ns          slice   b40c5fe   -145  -25055 +9.7     n/a   n/a              178.2 x 69.39
18  1.1 timed at 1.0 ns, flat    top     b40c5fe   -145  -85276 +9.7     n/a   n/a              381.72 x 236.25
19  1 GHz A, routed (FAIL, util) slice   b40c5fe*  +14.1 0      +8.6     n/a   0                178.2 x 69.39
19  1 GHz B, routed (FAIL, DRC)  top     b40c5fe*  +0.5  n/a    +19.2    69    2                381.72 x 236.25
19  1 GHz C, routed (FAIL, rule) slice   b40c5fe*  +12.3 0      +7.0     23    0                178.2 x 69.39
19  1 GHz D, routed              slice   b40c5fe   +15.5 0      +8.5     23    0                178.2 x 69.39
19  1 GHz D, routed              top     b40c5fe   +15.3 0      +8.1     155   0                381.72 x 236.25
20  1 GHz sign-off (PASS)        slice   b40c5fe   +15.2 0      +8.1     23    0                178.2 x 69.39
20  1 GHz sign-off (PASS)        top     b40c5fe   +17.3 0      +6.6     155   0                381.72 x 236.25
21  Clean-clone 1 GHz (PASS)     slice   85e806e   +15.2 0      +8.1     23    0                178.2 x 69.39
21  Clean-clone 1 GHz (PASS)     top     85e806e   +11.6 0      +8.5     133   0                381.72 x 236.25
21  Clean-clone ECO (PASS)       slice   85e806e   +22.2 0      +9.3     185   0                178.2 x 69.39
21  Clean-clone ECO (PASS)       top     85e806e   +75.9 0      +11.6    139   0                381.72 x 236.25
22  2.1 sign-off (PASS)          slice   b367c56   +24.7 0      +7.6     34    0                178.2 x 69.39
22  2.1 partial (FAIL, skew)     top     b367c56   +22.7 n/a    +13.3    n/a   n/a              381.72 x 236.25
22  2.1 partial (FAIL, slack)    top     b367c56*  -8.0  n/a    n/a      n/a   n/a              381.72 x 236.25
22  2.1 routed (FAIL, flat)      top     38f320a   +8.8  0      +10.9    157   0                381.72 x 236.25
22  2.1 routed, flat PASS        top     cc84ee0   +19.0 0      +10.9    175   0                381.72 x 236.25
22  2.1 sign-off (PASS)          top     cc84ee0   +17.9 0      +11.7    175   0                381.72 x 236.25
22  2.0 sign-off again (PASS)    top     b367c56   +11.6 0      +8.5     133   0                381.72 x 236.25
23  Trial copy, sign-off (PASS)  slice   cc84ee0   +24.7 0      +7.6     n/a   0                178.2 x 69.39
24  Clean-clone 2.1 (PASS)       slice   438afd1   +24.7 0      +7.6     34    0                178.2 x 69.39
24  Clean-clone 2.1 (PASS)       top     438afd1   +17.9 0      +11.7    175   0                381.72 x 236.25
24  Clean-clone ECO (PASS)       slice   438afd1   +22.2 0      +9.3     185   0                178.2 x 69.39
24  Clean-clone ECO (PASS)       top     438afd1   +75.9 0      +11.6    139   0                381.72 x 236.25
=== ============================ ======= ========= ===== ====== ======== ===== ================ ====================

A commit marked * ran with a change on top of it that the record describes:
the acknowledgment queue in the north channel (``register_file_site``), the
slice abstract with the pin band closed but for the pin columns, and the
ECO's new cells legalized at the centre of their connections, and run
19's builds A to C with the settings that its record lists in place of the
commit's, and run 22's top with its spare clock buffers chosen by arrival,
which commit ``38f320a`` then took in. The ECO slice's overflow is that of its incremental global route,
counted as for the flow's stages. Run 18 timed release 1.1's databases, so
its overflow is not its own.

Each run that decided something has a record beside this table:

- 01, First synthesis of both levels: cell counts and the window.
- 02, First placement: timing met, outline too wide.
- 03, Placement on the outline at 1.6:1.
- 04, Slice clock tree, routing and GDS.
- 05, Top clock tree, routing and GDS.
- 06, First whole sign-off of both levels: the gate-level reset fault and
  the workload's register clock.
- 07, Sign-off of both levels at RTL freeze.
- 08, The second review's cases, the top's new power grid, and sign-off of
  both levels.
- 09, Tests for the three surviving mutants, the review of the parts built
  after the plan, the early close request found by the protocol model, and
  sign-off of both levels.
- 10, Slice trunks on their layers (clock gates that drive their registers,
  trunk reroute rounds), a hold ECO at the top, the hand-off views, the two
  remaining model cases, and sign-off of both levels.
- 11, The nets crossing the spine at the top's register files, three trials
  against the top's global-route overflow, none kept.
- 12, ``make signoff`` from a clean clone, and the release bars of both
  levels.
- 13, The outline at the specification's 53% and the die-area goals, the
  clock slew of directly driven gates and the top's short into a slice
  after it, the overflow of both levels located, and the acknowledgment
  queue tried in the north channel (not kept); sign-off of both levels.
- 14, Release 1.0: ``make signoff`` from a clean clone at 4 threads, byte for
  byte run 13's layouts, the release bars of both levels, and ``make model``.
- 15, Release 1.1 as an ECO on release 1.0's routed layouts: the failing
  test, the change and its models, the ECO stages and what they met, the
  sign-off of both levels and the proof for the surviving control mutant.
- 16, Release 1.1: ``make signoff`` from a clean clone at 4 threads, byte
  for byte run 15's ECO and run 13's release 1.0, ``make signoff-1.0`` on
  the same build, and the release bars of the ECO's configurations.
- 17, Release 1.1's top signed off with its frozen check on netlists:
  ``make signoff`` from a clean clone of ``826489c``, ``make signoff-1.0``
  on the same build, and the release bars of the ECO's configurations.
- 18, The 1 GHz grade's first run: release 1.1's routed databases timed at
  1.0 ns with the grade's constraints, failing endpoints by class.
- 19, The 1 GHz grade synthesized and laid out in release 1.1's outline:
  synthesis effort and utilization, a clear M4 track along the slice's pin
  edge, trunk reroute rounds.
- 20, Sign-off of the 1 GHz grade at both levels, and the project's checks
  on its databases.
- 21, Release 2.0: ``make signoff`` from a clean clone, which builds and
  signs off releases 1.1 and 2.0, ``make signoff-1.0`` on the same build,
  and the release bars of the grade's configurations.
- 22, Release 2.1's spare cells at both levels: the spare step, the slice's
  room for it, the top's spare clocking, shift-enable tree, group places
  and port-budget reference, release 2.0 rebuilt byte for byte, sign-off
  of both levels, and the grade's records renewed.
- 23, The readiness trial: one slice spare group put into a function by
  metal alone on a scratch copy, and its full sign-off with the base
  frozen.
- 24, Release 2.1: ``make signoff`` from a clean clone, which builds and
  signs off releases 1.1 and 2.1, with release 1.0's, 1.1's and 2.1's
  layouts byte for byte; the release bars of release 2.1, ``make
  signoff-2.0`` and ``make signoff-1.0`` have not run on that build.
- 25, Release 2.1's release bars at both levels, ``make signoff-2.0``
  (release 2.0's layouts byte for byte run 21's) and ``make signoff-1.0``
  on run 24's build; CI in separate steps, 14 min 9 s alone.
- 26, Release 2.2: the register port and retention repairs with their
  failing tests, five layouts to the layout of record (utilization, flat
  skew, port buffers, flat port paths, spare clock slew), sign-off of both
  levels with their rows recorded, the project's checks, release 1.0's,
  1.1's and 2.1's layouts byte for byte, CI on a clean clone and the
  release bars.
- 27, The queue status bench: ``STATUS`` close entries read after each
  close record held back and each taken, on the RTL of every release, and
  the fault of a close queue that subtracts its output stage's records.
