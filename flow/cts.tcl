source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_procs.tcl
load_design {SS FF}
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# REGISTER FILE CLOCKS
# The tree builder would give the register files a macro tree of their own,
# clocked well before the flops. Their clock pins come off the net here and
# go onto the register tree once it stands.
set detached {}
foreach iterm [register_file_clock_pins] {
  set net [$iterm getNet]
  set port {}
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    error "[[$iterm getInst] getName] is clocked from no port"
  }
  $iterm disconnect
  lappend detached $iterm $port
}
puts "register file clock pins detached: [expr {[llength $detached] / 2}]"

# SPARE FLOPS
if {[info exists spare_clock_after_tree] && $spare_clock_after_tree} {
  source $flow_dir/spare_procs.tcl
  set spare_clocks [detach_spare_clocks]
}

# TREE
# Clock wires are estimated on the trunk layer, which carries most of them.
set_wire_rc -clock -layer $clock_wire_layer
apply_padding
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[clock_tree_options $clock_max_skew] \
  -apply_ndr $clock_ndr

# GATED BRANCHES
# A clock gate with a few registers behind it drives them itself. The
# builder's root buffer there adds only a short net between two cells, which
# the router could not keep on the trunk layers in the free list's dense rows
# of gates. The gate is sized up so that the registers' clock slew stays
# within sign-off's limit (ICGx2 gave 94 ps at TT against 60). A gate whose
# registers lie far apart keeps the builder's buffer among them: an ICGx5
# whose box with its nine registers spanned 48.5 um (half-perimeter) gave
# 62 ps at TT at the two far ones.
if {[info exists gate_direct_fanout]} {
  set direct {}
  set spread 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    set gated [$output getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not -exact [$gated getITerms] $output]
    if {[llength $loads] != 1 || [llength [$gated getBTerms]] > 0} {
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match clkbuf_* [$buffer getName]]} {
      continue
    }
    set branch [[$buffer findITerm Y] getNet]
    set sinks [lsearch -all -inline -not -exact [$branch getITerms] [$buffer findITerm Y]]
    if {[llength $sinks] > $gate_direct_fanout || [llength [$branch getBTerms]] > 0} {
      continue
    }
    if {[sink_span [concat $sinks [list $output]]] > $gate_direct_span} {
      incr spread
      continue
    }
    set registers 1
    foreach sink $sinks {
      if {[regexp {^(BUF|INV|ICG|HB)} [[[$sink getInst] getMaster] getName]]} {
        set registers 0
      }
    }
    if {$registers} {
      lappend direct [list $output $buffer $branch]
    }
  }
  foreach change $direct {
    lassign $change output buffer branch
    set gated [$output getNet]
    odb::dbInst_destroy $buffer
    $output disconnect
    odb::dbNet_destroy $gated
    $output connect $branch
    [$output getInst] swapMaster [[ord::get_db] findMaster $gate_direct_master]
  }
  puts "clock gates that drive their registers directly: [llength $direct]; kept with a buffer for their spread: $spread"
}

estimate_parasitics -placement
# Spare flops go on first, so that the register files, whose paths are
# timed, take their places on the tree as it finally stands.
if {[info exists spare_clocks]} {
  puts "spare flop clock buffers hung on the tree: [hang_spare_clocks $spare_clocks]"
  estimate_parasitics -placement
}
set hung [hang_on_register_tree $detached $register_file_clock_buffer $register_file_buffer_delay]
puts "register files hung on the register tree: $hung"

# CONSTRAINTS AGAIN
read_constraints_with_tree

# The register-file buffers and the real port budgets change the loads and
# paths the tree was built for, so it is evened out once more.
estimate_parasitics -placement
even_clock_trees $clock_max_skew
if {[info exists block_master]} {
  balance_block_clocks $clock_port SS [lsearch -inline $::env(MACRO_LIBS_SS) *${block_master}_SS.lib] \
    $block_clock_buffer $block_clock_buffer_delay $block_clock_allowance
}
if {[info exists spare_clock_repeat_distance]} {
  puts "spare clock repeaters: [repeat_far_spare_clocks $spare_clock_repeat_distance]"
  estimate_parasitics -placement
}
hold_trunk_layers $clock_ports $clock_layers

# TIMING REPAIR
# Setup at SS and hold at both corners. The hold margin covers the few ps by
# which extracted and flat timing across the hierarchy read worse. Scan
# flops' shift inputs have their hold checks in functional mode too, so the
# chains are repaired here as well.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
free_hold_cells
repair_timing -hold -hold_margin $hold_margin

# Hold repair drives some loads with delay cells beyond the slew limit. The
# design repair that mends them can take hold away again elsewhere.
repair_design
repair_timing -hold -hold_margin $hold_margin
apply_padding
detailed_placement
check_placement -verbose
check_supplies

# REPORTS
estimate_parasitics -placement
write_timing_reports 1
save_stage cts
