source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_procs.tcl
load_design {SS FF}
read_constraints_with_tree
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
hold_trunk_layers $clock_ports $clock_layers

set handle [open $::env(TOUCHED_NETS)]
set touched [split [string trim [read $handle]] \n]
close $handle

# GLOBAL ROUTE OF THE CHANGED NETS
# No cell is added, moved or sized and no filler leaves, so only the
# touched nets lose their wires and get new global routes.
global_route -start_incremental -allow_congestion
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the edited layout"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $stage_dir/congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
set violations [router_violations $stage_dir/drc.rpt]
set handle [open $stage_dir/route.txt w]
report_line $handle "nets routed again" [llength $touched]
report_line $handle "router violations" $violations
report_line $handle "trunk nets below the trunk layers" [llength [trunk_stubs $clock_ports $clock_layers]]
close $handle
save_stage route
if {$violations > 0} {
  error "$violations router violations are left: see $stage_dir/drc.rpt"
}
