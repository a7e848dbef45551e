source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_procs.tcl
source $flow_dir/eco_procs.tcl
load_design {SS FF}
source $::env(ECO_HOOKS)
read_constraints_with_tree
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
hold_trunk_layers $clock_ports $clock_layers

# CHANGES OF THE EDIT STAGE
set handle [open $::env(TOUCHED_NETS)]
set touched [split [string trim [read $handle]] \n]
close $handle
set handle [open $::env(ADDED_CELLS)]
set added [split [string trim [read $handle]] \n]
close $handle

# GLOBAL ROUTE OF THE CHANGED NETS
# The untouched nets keep their wires. The changed ones lose theirs inside
# an incremental session, so that only they get new global routes.
global_route -start_incremental -allow_congestion
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $stage_dir/congestion_edit.rpt

# REPAIR ON THE TOUCHED PATHS
# Cells that stood in the routed layout are locked, and the repairs aim at
# no margin, so that only paths that miss get new or resized cells. Those are
# the changed ones, since the layout met timing before.
set fillers [take_out_fillers $fill_cells]
set is_added {}
foreach name $added {
  dict set is_added $name 1
}
set standing {}
set names {}
foreach inst [$block getInsts] {
  dict set names [$inst getName] [[$inst getMaster] getName]
  if {![dict exists $is_added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend standing $inst
  }
}
estimate_parasitics -global_routing
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {fanout} -digits 1 > $stage_dir/paths_before_repair.txt

# New cells are sized and buffered first, with the standing ones untouched.
# Standing cells on paths that still miss may then change threshold
# voltage only, which keeps their footprint. No buffer is taken out.
global_route -start_incremental -allow_congestion
keep_untouched $standing 1
repair_design
repair_timing -setup -setup_margin 0 -skip_buffer_removal
keep_untouched $standing 0
repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_buffering -match_cell_footprint
free_hold_cells
keep_untouched $standing 1
repair_missed_hold
keep_untouched $standing 0
set repaired {}
set resized {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $names $name]} {
    lappend repaired $inst
    lappend changed $inst
  } elseif {[dict exists $is_added $name]} {
    lappend changed $inst
  } elseif {[dict get $names $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
    lappend changed $inst
  }
}
puts "eco: repair added [llength $repaired] cells and resized [llength $resized] standing cells"
apply_padding
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
set restored [restore_fillers $fillers $changed]
puts "eco: [expr {[llength $fillers] - $restored}] more fillers under repaired cells left out"
foreach inst $repaired {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
check_placement -verbose
check_supplies
estimate_parasitics -global_routing
set handle [open $stage_dir/global_route.txt w]
report_line $handle "repair cells added" [llength $repaired]
report_line $handle "standing cells resized" [llength $resized]
report_line $handle "worst setup slack on global routes (ps)" [format "%.1f" [worst_slack max]]
report_line $handle "worst hold slack on global routes (ps)" [format "%.1f" [worst_slack min]]
close $handle

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
set violations [router_violations $stage_dir/drc.rpt]
for {set round 0} {$round < $reroute_rounds && $violations > 0} {incr round} {
  set nets [marker_nets $stage_dir/drc.rpt]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "rerouting [llength $nets] nets at $violations markers"
  detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
  set violations [router_violations $stage_dir/drc.rpt]
}

# RESULTS
set handle [open $stage_dir/touched_nets.txt w]
puts $handle [join [lsort -unique $touched] \n]
close $handle
set handle [open $stage_dir/route.txt w]
report_line $handle "router violations" $violations
close $handle
save_stage route
if {$violations > 0} {
  error "$violations router violations are left: see $stage_dir/drc.rpt"
}
