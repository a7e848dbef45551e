set level_kind slice
set tap_master TAPCELL_ASAP7_75t_R
set site_name asap7sc7p5t

# OUTLINE
# Core for 53% on routed area: the synthesized cells and taps grown by 15% for
# scan, clock tree, hold buffers and repair, plus the macros. Height is held
# near the plan's 54 um, so a change of area goes into width.
set target_utilization 0.53
set routed_growth 1.15
set target_die_height 54.0
set core_margin 1.08
set tap_distance 25

# MACROS
# Six register files along the north (outer) edge in back-to-back pairs, in
# pipeline order. Each pair is R0 then MY, so both pin edges face a channel.
set macro_master fakeregfile_128x64
set macro_order {*hash* *state* *bitmap*}
set macro_halo 2.0
set min_channel_width 14.0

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

# SCAN
set max_chain_length 400
set scan_clock_order {clk_core}
set chain_band 5.0
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set port_buffer BUFx3_ASAP7_75t_R
set scan_enable_fanout 24

# REPORTS
set report_units {update u_ctx_update.* lookup u_lookup.*}
