source [file join [file dirname [info script]] common.tcl]
load_design
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# DESIGN RULES
# The shift enable is constant in functional mode, which hides the slew of
# its buffer tree from the repairs. The case analysis is lifted and the tree,
# the only object held so far, is freed for this repair.
unset_case_analysis [get_ports scan_en]
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
# Every port that switches gets a buffer of its own beside its pin, RVT so
# that the many spine ports do not spend the SLVT share.
buffer_ports -buffer_cell $port_buffer
# Where hold_port_buffers is set (release 2.2), the nets from the ports to
# their buffers are held, so that no repair takes a port buffer out or hangs
# logic on a port beside it. The clocks stay free for the spare flops, and
# the shift enable for the repair of its own tree.
if {[info exists hold_port_buffers] && $hold_port_buffers} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact [concat $clock_ports scan_en] [$bterm getName]] < 0} {
      $net setDoNotTouch 1
    }
  }
}
apply_padding
repair_design
set_case_analysis 0 [get_ports scan_en]
apply_padding
detailed_placement

# SETUP
# Clocks are still ideal here, so only setup is repaired. Hold waits for the
# clock tree.
estimate_parasitics -placement
repair_timing -setup

# SPARE CELLS
# Where the level's settings ask for spares (flow/spare_procs.tcl): room
# first, by downsizing where slack allows, then the fixed groups, which the
# legalization below places the function's cells around.
if {[info exists spare_groups]} {
  source $flow_dir/spare_procs.tcl
  make_room_for_spares
  insert_spares
  apply_padding
  detailed_placement
  repair_shift_enable_tree
}
apply_padding
detailed_placement
check_placement -verbose
check_supplies

# REPORTS
estimate_parasitics -placement
write_timing_reports
save_stage place
