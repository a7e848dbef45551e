source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_procs.tcl
load_design {SS FF}
read_constraints_with_tree
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# FILL
# Fillers carry the rails alone, so they go in after routing without
# touching a wire. Every row is filled and the taps stay.
filler_placement $fill_cells
check_placement -verbose
check_supplies

# CHECKS OF THE ROUTED LAYOUT
check_routed_layout $stage_dir/drc.rpt
set violations [router_violations $stage_dir/drc.rpt]
set antennas [check_antennas -report_file $stage_dir/antennas.txt]
set handle [open $stage_dir/route.txt w]
report_line $handle "router violations" $violations
report_line $handle "antenna violations" $antennas
close $handle

# RESULTS
# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage finish
write_verilog -remove_cells $fill_cells $stage_dir/$design_top.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design_top.spef
read_spef $stage_dir/$design_top.spef
# As in the route stage (release 2.1's top).
if {[info exists port_budgets_after_parasitics]} {
  read_constraints_with_tree
}
write_timing_reports 1
if {$violations > 0} {
  error "$violations router violations are left: see $stage_dir/drc.rpt"
}
