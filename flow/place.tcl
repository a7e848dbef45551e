source [file join [file dirname [info script]] common.tcl]
load_design
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# DESIGN RULES
# Every port that switches gets a buffer of its own beside its pin, RVT so
# that the many spine ports do not spend the SLVT share.
buffer_ports -buffer_cell $port_buffer
apply_padding
repair_design
apply_padding
detailed_placement

# SETUP
# Clocks are still ideal here, so only setup is repaired. Hold waits for the
# clock tree.
estimate_parasitics -placement
repair_timing -setup
apply_padding
detailed_placement
check_placement -verbose
check_supplies

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {fanout} -digits 1 > $stage_dir/worst_paths.txt
foreach {label pattern} $report_units {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    puts "Warning: no cells match $pattern for $label"
    continue
  }
  report_checks -path_delay max -through $cells -fields {fanout} -digits 1 > $stage_dir/path_$label.txt
}
report_worst_slack -max -digits 1 > $stage_dir/worst_slack.txt
report_tns -digits 1 > $stage_dir/tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/design_rules.txt

set cell_area [instance_area_um2 {cell physical}]
set macro_area [instance_area_um2 macro]
set handle [open $stage_dir/utilization.txt w]
report_line $handle "core area (um2)" [format "%.1f" [core_area_um2]]
report_line $handle "standard cells and taps (um2)" [format "%.1f" $cell_area]
report_line $handle "macros (um2)" [format "%.1f" $macro_area]
report_line $handle "utilization" [format "%.1f%%" [expr {100.0 * ($cell_area + $macro_area) / [core_area_um2]}]]
close $handle
save_stage place
