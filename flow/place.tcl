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
write_timing_reports
save_stage place
