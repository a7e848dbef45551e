set level_kind top
set tap_master TAPCELL_ASAP7_75t_R
set site_name asap7sc7p5t

# OUTLINE
# Four slices at the corners around a horizontal spine. The die follows the
# slice views: two slices, the channel and the edge gaps across, two slices
# and the spine up. Slice origins sit on the M5 and reserved-M7 pitch, so
# the slices' pins and straps fall on the top's tracks.
set block_master pds_slice
set block_places {
  u_slice0 north west
  u_slice1 north east
  u_slice2 south west
  u_slice3 south east
}
set slice_edge_gap 6.0
set channel_width 12.0
set spine_height 85.0
set core_margin 1.08
set tap_distance 25
set routed_growth 1.15

# MACROS
# The acknowledgment queue halves stand back to back at the centre, the
# close queue east of them, all upright against the spine's north border
# under the north-edge exits.
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
# The acknowledgment queue halves stand in the spine. With north_channel
# they stand one above the other in the channel between the north slices
# instead, at least channel_macro_clearance from both (run 13's trial, not
# kept: the overflow moved to the channel's foot and setup fell).
set register_file_site spine
set channel_macro_clearance 0.5
set macro_halo 2.0
set block_halo 2.0
set min_channel_width 14.0
# An M5 track crosses the register files' edge pins at least this far in
# (um), so the router can drop onto them.
set min_pin_track_depth 0.030

# PINS
# West and east carry the same slot plan, so each payload bit crosses the
# spine straight. North and south pins are centred on the die.
set spine_pin_layers {M4 M6}
set edge_pin_layers {M5 M7}
set west_groups {{^hdr_} {^clk_mac$} {^pld_in}}
set east_groups {{^dec_} {^pld_out}}
set north_groups {{^evt_} {^ack_} {^cls_}}
set south_west_groups {{^reg_} {^clk_reg$} {^rst_reg_n$}}
set south_east_groups {{^rst_core_n$} {^scan_en$} {^scan_(in|out)}}
set clock_port clk_core
set clock_pin_layers {M6 M7}
set pin_corner_keepout 2.0

# RESERVED TRACKS
set reserved_layers {M6 M7}
set reserved_every 5

# ROUTING
# Most top nets cross the spine or reach a slice pin, so they are estimated
# on the layers that carry them rather than on the kit's mean of all layers.
set signal_layers M2-M7
set clock_layers M6-M7
set signal_wire_layers {M4 M5 M6 M7}
# The global router keeps a quarter of each layer in hand up to M5, where pin
# access and vias take tracks, and a tenth on M6 and M7, whose reserved
# tracks and supply stacks stand as obstructions already.
set route_adjustment {M2-M5 0.25 M6-M7 0.10}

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
# M8 and M9 straps repeat every 3.2 um, which puts an M8 strap near the
# middle of every slice strap pin and several M9 straps under every bump.
set pdn_strap_layer M5
set pdn_strap_width 0.12
set pdn_strap_pitch 2.56
set pdn_pin_layers M9
set pdn_macro_masters {fakeregfile_128x64 fakeregfile_64x64}
set pdn_upper_width 0.96
set pdn_upper_pitch 3.2
set pdn_stack_rows 2
set pdn_block_stack_rows 3
# In the spine only one M8 strap of a net in four keeps its stacks to M5,
# and over the register files one in the master's count here.
set spine_stack_every 4
set register_file_stack_every {fakeregfile_64x64 1 fakeregfile_128x64 1}

# PLACEMENT
# Timing-driven placement weights nets only and leaves the netlist to the
# repair that follows it: its own buffering laid about ten repeaters on each
# payload bit across the spine.
set place_density 0.60
set place_resize_overflow 0
set place_options {}

# CLOCK TREE
# Trunks run on M6 and M7 and are estimated on M6. The hold margin is twice
# the slices': flat timing across the hierarchy takes the mean clock arrival
# over the slices' registers too, and the top's inputs read up to 12 ps
# worse for hold there than in the top alone.
set clock_ports {clk_core clk_mac clk_reg}
set clock_wire_layer M6
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 30
set clock_ndr half
set register_file_clock_buffer BUFx12f_ASAP7_75t_L
set register_file_buffer_delay 45
set block_clock_buffer BUFx4_ASAP7_75t_L
set block_clock_buffer_delay 18
set block_clock_allowance 15
set setup_margin 5
set hold_margin 20
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ECO
# Hold margin on extracted parasitics, for the few ps by which flat timing
# across the hierarchy reads the top's inputs worse. The repair takes the
# paths it mends well past it.
set eco_hold_margin 5

# SCAN
set max_chain_length 400
set scan_clock_order {clk_core clk_mac clk_reg}
set chain_band 5.0
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set port_buffer BUFx3_ASAP7_75t_R
# The spine's shift-enable leaves carry long wires, and at 24 loads a buffer
# 23 pins reached 0.335 ns of slew against the 0.32 ns limit at sign-off.
set scan_enable_fanout 16

# REPORTS
set report_units {dispatch u_dispatch.* hash u_hdr_in.*}
