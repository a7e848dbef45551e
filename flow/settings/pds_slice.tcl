set level_kind slice
set tap_master TAPCELL_ASAP7_75t_R
set site_name asap7sc7p5t

# OUTLINE
# Core for 53% on routed area. The growth comes from the routed slice of the
# frozen RTL (run 12): its 3,625.4 um2 of synthesized cells and 54.0 um2 of
# taps were 4,560.0 um2 of cells and taps once routed (scan, port buffers,
# repair, the clock tree and hold buffers), 1.24 times as much, and the
# outline counts that many times the synthesized cells and taps, plus the
# macros. The top die is two slices wide plus two 6 um edge gaps and the
# 12 um channel, and two slices high plus two edge gaps and the 85 um spine:
# the slice height is chosen so that this die comes nearest 1.6:1, and the
# width follows from the area.
set target_utilization 0.53
set routed_growth 1.24
set top_aspect 1.6
set top_added_width 24.0
set top_added_height 97.0
set core_margin 1.08
set tap_distance 25

# MACROS
# Six register files along the north (outer) edge in back-to-back pairs, in
# pipeline order. Each pair is R0 then MY, so both pin edges face a channel.
set macro_master fakeregfile_128x64
set macro_order {*hash* *state* *bitmap*}
# The halo is wider than the keep-out needs, so that the wires from a
# macro's pin edge have free columns to turn down in.
set macro_halo 4.0
set min_channel_width 14.0
set macro_corner_blockage {12.0 12.0}
set min_pin_track_depth 0.030

# PINS
# All signal pins on the south edge, which faces the spine in every placement
# of the slice (north slices R0, south slices MX). Groups run west to east in
# the order the spine needs them, with the clock at the middle.
set pin_layer M5
set pin_edge bottom
set clock_port clk_core
set pin_groups {
  {^scan_in}
  {^rst_}
  {^in_}
  {^cfg_}
  {^cnt_}
  {^(init_done|reclaim_req)$}
  {^ack_}
  {^cls_}
  {^dec_}
  {^scan_(en|out)}
}

# ROUTING
set signal_layers M2-M5
set clock_layers M4-M5
# The global router keeps a fifth of each layer in hand.
set route_adjustment {M2-M5 0.20}

# Detailed routing starts only from global routes whose worst setup slack
# is at least this (ps).
set route_least_slack -20
set reroute_rounds 3
set trunk_reroute_rounds 8

# FILL
# Fillers of each threshold voltage, since the placer matches the implant of
# the cells beside a gap.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# POWER
# Supplies stay on M1 to M5. Strap centres sit between the top level's
# reserved M7 tracks, so its via stacks down to these straps keep off them.
set pdn_strap_layer M5
set pdn_strap_width 0.12
set pdn_strap_pitch 2.56
set pdn_pin_layers M5
set pdn_macro_masters fakeregfile_128x64
set reserved_every 5

# PLACEMENT
set place_density 0.60
set place_resize_overflow 1
set place_options {-routability_driven}

# CLOCK TREE
# The trunk is estimated on M5 (19 ohm/um) rather than the kit's mean for
# clock wires (51).
set clock_ports {clk_core}
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 30
set clock_ndr root_only
set gate_direct_fanout 12
set gate_direct_master ICGx5_ASAP7_75t_R
set gate_direct_span 40.0
set register_file_clock_buffer BUFx12f_ASAP7_75t_L
set register_file_buffer_delay 45
set setup_margin 5
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# SCAN
set max_chain_length 400
set scan_clock_order {clk_core}
set chain_band 5.0
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set port_buffer BUFx3_ASAP7_75t_R
set scan_enable_fanout 24

# REPORTS
set report_units {update u_ctx_update.* lookup u_lookup.*}
