source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan_procs.tcl
load_design
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# The shift enable is constant in functional mode, so repairs never see its
# slew. The placer's own buffering is kept off it, and the whole net goes to
# the buffer tree below.
[port_net scan_en] setDoNotTouch 1
apply_padding
global_placement -timing_driven {*}$place_options -density $place_density \
  -keep_resize_below_overflow $place_resize_overflow

# SCAN CHAINS
# Chains stay within one clock, so flops are grouped by the port at the root
# of their clock first.
set domains [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [iterm_net $inst CLK]] $inst
  }
}
if {[dict exists $domains unknown]} {
  error "[llength [dict get $domains unknown]] scan flops have no clock from a port"
}
set counts {}
foreach domain [concat $scan_clock_order [lsort [dict keys $domains]]] {
  if {[dict exists $domains $domain] && $domain ni $counts} {
    lappend counts $domain [llength [dict get $domains $domain]]
  }
}
set free_ports [free_scan_ports]
set chain_counts [allocate_chains $counts [llength $free_ports] $max_chain_length]

set chain 0
set handle [open $stage_dir/scan_chains.txt w]
puts $handle "# Each SDFH passes QN to the next SI, so every stage inverts the shifted data."
foreach {domain count} $counts {
  set chains [order_chains [dict get $domains $domain] [dict get $chain_counts $domain] [dbu $chain_band]]
  foreach order [pair_synchronizer_stages $chains] {
    set order [clear_chain_end $order $domain]
    set index [lindex $free_ports $chain]
    stitch_chain $order $index
    puts $handle "chain $index clock $domain length [llength $order] from scan_in\[$index\] to scan_out\[$index\]"
    foreach inst $order {
      puts $handle "  [$inst getName]"
    }
    incr chain
  }
}
close $handle

# SCAN ENABLE TREE
[port_net scan_en] setDoNotTouch 0
buffer_tree scan_en $scan_enable_fanout $scan_enable_buffer
[port_net scan_en] setDoNotTouch 1
check_supplies

# RESULTS
write_verilog $stage_dir/$design_top.v
set handle [open $stage_dir/report.txt w]
foreach {domain count} $counts {
  report_line $handle "scan flops on $domain" "$count in [dict get $chain_counts $domain] chains"
}
close $handle
check_setup -verbose > $stage_dir/check_setup.txt
report_worst_slack -max > $stage_dir/worst_slack.txt
save_stage gplace
