Release 2.1: readiness trial of the spares
==========================================

A scratch copy of release 2.1's routed slice took one spare group into a
function by metal alone, as a metal-only ECO will, and was signed off in
full under ``signoff/pds_slice_1ghz_spares_trial.toml``: the grade's locked
limits, and ``[frozen]`` with the routed slice as the start and
``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline`` kept.
Nothing of it is released. ``make spares-trial`` runs the stages in release
2.1's build folder (``trial.mk``), and ``make spares-trial-signoff`` adds
the sign-off and the rule report.

The stages
----------

- ``flow/spare_trial_edit.tcl`` takes group r1c1 and the data input of a
  register near it, on a net of one driver and one load with at least
  ``trial_least_slack`` of setup slack. Group r1c1's ``NAND2x1`` and
  ``INVx2`` go between the net and the register as the data AND 1, the
  constant from the group's ``TIEHIx1``. The register is
  ``u_ctx_update.read_q[209]`` on net ``_13809_``.
- ``flow/spare_trial_route.tcl`` destroys the wires of the touched nets
  only and routes them again, incrementally, with no repair, no
  threshold-voltage swap, no filler removal and no new cell. No hold
  buffer was needed.
- ``flow/finish.tcl`` checks, writes the netlist and extracts, as in the
  release; ``flow/util/def_changes.py`` compares the copy's DEF with the
  base's.

What changed
------------

No cell was added, removed, moved or resized, and outline, rows, tracks,
pins and blockages stand as they were. Five nets changed connections and
were rewired, and no other net's wiring changed (clock and supply nets
included)::

    _13809_            - u_ctx_update.read_q[209]/D   + spare_s_r1c1_nand2_1/A
    spare_s_r1c1_and   + spare_s_r1c1_inv_1/Y          + u_ctx_update.read_q[209]/D   (new)
    spare_s_r1c1_high  + spare_s_r1c1_nand2_1/B        + spare_s_r1c1_tiehi_1/H       (new)
    spare_s_r1c1_nand  + spare_s_r1c1_inv_1/A          + spare_s_r1c1_nand2_1/Y       (new)
    spare_s_r1c1_tie   - spare_s_r1c1_inv_1/A, nand2_1/A, nand2_1/B

====== ============ ========== ==========================
Layer  Removed (um) Added (um) Other nets, both ways (um)
====== ============ ========== ==========================
M2     6.95         7.06       0.00
M3     1.26         2.64       0.00
M4     0.00         8.64       0.00
V1     10 vias      12 vias
V2     16 vias      24 vias
V3     0 vias       10 vias
====== ============ ========== ==========================

The edited endpoint on the extracted wires of the base and of the copy:

========================= ====== ======
Slack at the register's D Base   Copy
========================= ====== ======
Setup at SS               +246.4 +203.7
Hold at SS                +105.5 +145.7
Hold at FF                +36.6  +55.5
========================= ====== ======

Sign-off
--------

The copy was built at commit ``cc84ee0`` on release 2.1's routed slice (the
same slice byte for byte as every build since ``b367c56``), and signed off
whole with ``--record`` in 15 min 38 s beside other jobs::

    SIGNOFF PASS pds_slice_1ghz_spares_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check compared the copy with the routed slice: 0 changes in base
layers, ports, pins, pin order and outline. Setup at SS +24.7 ps and hold
+7.6 ps, the base's, since the edited endpoint is far from the worst. The
project's rule report on the copy's DEF passes (``RULES PASS pds_slice``:
reserved tracks, padding, clock trunks on M4 and M5).

No failure was found, so nothing in the base was mended for the trial. The
stages are committed for the metal-only ECO to start from. The trial does
not exercise a spare flop, a hold buffer or a ``clk_reg`` flop; those rest
on the inventory's checks of their ties, clocks and count.
