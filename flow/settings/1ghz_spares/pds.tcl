# Release 2.1: the 1 GHz grade's settings with spare cells.
source [file join [file dirname [info script]] .. 1ghz pds.tcl]

# SPARE CELLS (flow/spare_procs.tcl)
# Twenty-five groups of 20 cells: two rows of eleven along the spine at its
# quarter heights, 34.5 um apart with the middle column on the channels'
# axis, one in the far half of each channel between the slices, next to its
# middle, and one between the acknowledgment and close queues' register
# files (r2c11), since the upper middle group (r2c5) stands west of the
# acknowledgment queue. Both keep 10 um and more from the register files'
# pin edges, whose input logic stands there: with r2c5 2 um from the
# acknowledgment queue's pins, its read enable missed setup by 7.6 ps. Every top standard cell then lies within 40 um
# (Manhattan) of a group's centre: on release 2.0's routed cells the
# farthest was 38.9 um away, where two rows of ten and the two channel
# groups (22 groups) left cells 40.4 um away; a first build of release 2.1
# with 24 groups left the channel mouth and the gap between the queues
# 45.1 um away. The register port's registers (clk_reg) stand at the south
# end of the spine's middle; the groups within 40 um of their centre clock
# their second flop from clk_reg. A group goes to the nearest place free of
# fixed cells and blockages, at most spare_max_shift from its target.
set spare_level t
set spare_clock clk_core
set spare_reg_clock clk_reg
set spare_reach 40.0
set spare_max_shift 12.0
set spare_groups {
  r0c5  190.86 36.75
  r1c0  18.36 96.9   r1c1  52.86 96.9   r1c2  87.36 96.9   r1c3  121.86 96.9
  r1c4  156.36 96.9  r1c5  190.86 96.9  r1c6  225.36 96.9  r1c7  259.86 96.9
  r1c8  294.36 96.9  r1c9  328.86 96.9  r1c10 363.36 96.9
  r2c0  18.36 139.4  r2c1  52.86 139.4  r2c2  87.36 139.4  r2c3  121.86 139.4
  r2c4  156.36 139.4 r2c5  170.00 139.4 r2c6  225.36 139.4 r2c7  259.86 139.4
  r2c8  294.36 139.4 r2c9  328.86 139.4 r2c10 363.36 139.4 r2c11 212.00 150.0
  r3c5  190.86 199.5
}

# The spine's registers stand near its middle, so spare flops along its
# whole length, built into the tree, shortened the top's tree by 50 ps at SS
# against the slices' pins, and their scan outputs missed their functional
# budget by 21 ps on global routes. Their clock pins therefore join the tree
# once it is built, through a buffer at each group; hung straight on the
# nearest leaf nets, the far ones had 125 ps of clock slew at TT. A buffer
# on a leaf net puts its flops about 40 ps after the leaf's registers, so the
# buffers hang on nets about one level up: chosen by distance alone, the
# latest spare flops came 40 ps after the latest register file and broke
# the flat skew limit by 28 ps at SS.
set spare_clock_after_tree 1
set spare_clock_buffer BUFx4_ASAP7_75t_L
set spare_clock_buffer_delay 40
set spare_clock_wire_delay 0.1
set spare_clock_distance_weight 0.25
set spare_clock_buffers_per_net 2

# ROOM
# The top has no utilization target, so its spares are set by reach alone
# and no cell is downsized for them.

# HOLD CELLS ON NEAR PATHS (flow/eco.tcl)
# The hold repair ahead of the ECO put an HB4xp67 on the acknowledgment
# queue's read enable with 22 ps of hold left at FF, and the ECO's own
# repair a buffer ahead of it on ack_ready: in one build the path kept
# 3.4 ps at SS on the top alone, and in another it missed by 9.6 ps in
# flat timing. Hold cells on paths within 30 ps of missing setup step down
# while 12 ps of hold stays.
set eco_trim_setup 30
set eco_trim_hold 12

# PORT BUDGETS ON WIRES (flow/route.tcl, flow/eco.tcl, flow/finish.tcl)
# The port budgets count from the register clock pin nearest the mean
# arrival, which the stages chose before they had wires: at the top that
# was a register behind a clock gate 21 ps early on the extracted wires,
# and event inputs read +10.0 ps in the flow where flat timing read
# -17.3 ps. The route, ECO and finishing stages read the constraints again
# once wires are estimated or extracted.
set port_budgets_after_parasitics 1

