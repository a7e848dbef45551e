# Release 2.1: the 1 GHz grade's settings with spare cells.
source [file join [file dirname [info script]] .. 1ghz pds_slice.tcl]

# SPARE CELLS (flow/spare_procs.tcl)
# Sixteen groups of 20 cells on a regular grid over the standard-cell area:
# a row of eight under the macro pairs, at the middle of the 29.4 um band of
# rows below them (22 um apart), and two rows in each of the four channels
# beside the pairs, at the channels' centres (about 48.5 um apart, as the
# pairs). Every standard cell then lies within 30 um (Manhattan) of a group's
# centre: on release 2.0's routed cells the farthest was 26.1 um away. A
# group goes to the nearest place free of fixed cells and blockages, at most
# spare_max_shift from its target.
set spare_level s
set spare_clock clk_core
set spare_reach 30.0
set spare_max_shift 6.0
set spare_groups {
  r0c0 11.0 15.8  r0c1 33.0 15.8  r0c2 55.0 15.8  r0c3 77.0 15.8
  r0c4 99.0 15.8  r0c5 121.0 15.8 r0c6 143.0 15.8 r0c7 165.0 15.8
  r1c0 14.2 44.0  r1c1 63.9 44.0  r1c2 112.6 44.0 r1c3 163.2 44.0
  r2c0 14.2 60.0  r2c1 63.9 60.0  r2c2 112.6 60.0 r2c3 163.2 60.0
}

# ROOM
# Cells with at least spare_room_slack (ps) of setup slack at placement are
# downsized before the spares go in, and those left on a path under
# spare_room_keep take their size back. Five builds with thresholds from 100
# to 300 ps ended between 53.2% and 53.4% with spares, within the spread of
# the repairs that follow; this pair kept the most slack.
set spare_room_slack 300
set spare_room_keep 100
