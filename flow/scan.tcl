source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan_procs.tcl
load_design
set block [ord::get_db_block]

# SWAP
# Every plain flop becomes a scan flop with its shift enable on scan_en. The
# reset synchronizers are DFFASRHQN, which has no scan twin, and stay apart.
set scan_enable [port_net scan_en]
set plain {}
foreach inst [$block getInsts] {
  if {[is_plain_flop [[$inst getMaster] getName]]} {
    lappend plain $inst
  }
}
foreach inst $plain {
  swap_to_scan $inst $scan_enable
}

# CHECKS
set counts [dict create]
set left_out {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_scan_flop $master]} {
    dict incr counts scan
  } elseif {[is_plain_flop $master] || [regexp {^DFF} $master]} {
    dict incr counts other
    lappend left_out "[$inst getName] ($master)"
  }
}
set handle [open $stage_dir/report.txt w]
report_line $handle "flops swapped to scan flops" [llength $plain]
report_line $handle "scan flops" [expr {[dict exists $counts scan] ? [dict get $counts scan] : 0}]
report_line $handle "flops off the chains" [llength $left_out]
foreach name $left_out {
  puts $handle "  $name"
}
close $handle
foreach name $left_out {
  if {![string match "*DFFASRHQN*" $name]} {
    error "flop left without scan: $name"
  }
}
check_supplies
save_stage scan
