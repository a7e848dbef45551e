source [file join [file dirname [info script]] common.tcl]
load_design {SS FF}
read_constraints_with_tree
read_spef $::env(SPEF_FILE)

# EDITED ENDPOINT
# Setup at SS and hold at both corners on the extracted wires, before and
# after the edit, for the record and for the decision on a hold buffer.
set handle [open $::env(ENDPOINT)]
set endpoint [get_pins [string trim [read $handle]]]
close $handle
report_checks -path_delay max -to $endpoint -scenes SS -fields {fanout capacitance slew} -digits 1 > $stage_dir/setup_SS.txt
foreach corner {SS FF} {
  report_checks -path_delay min -to $endpoint -scenes $corner -fields {fanout capacitance slew} -digits 1 > $stage_dir/hold_$corner.txt
}

set handle [open $stage_dir/slack.txt w]
foreach {file label} {setup_SS "setup slack at SS (ps)" hold_SS "hold slack at SS (ps)" hold_FF "hold slack at FF (ps)"} {
  set report [open $stage_dir/$file.txt]
  set text [read $report]
  close $report
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "no slack in $stage_dir/$file.txt"
  }
  report_line $handle $label $slack
}
close $handle
