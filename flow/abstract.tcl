source [file join [file dirname [info script]] common.tcl]
set view $::env(VIEW)

# LEF ABSTRACT
# Every layer that the slice uses is closed over its whole area but at its
# pins. The slice routes on M1 to M5, so M6 and M7 stay free for the top.
if {$view eq "lef"} {
  load_design
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design_top.lef
  exit
}

# TIMING MODEL
# The constraints leave out the input drivers for a view, since the top's own
# cells drive the slice pins and would else be counted twice.
set ::timing_view 1
load_design $view
estimate_parasitics -placement
write_timing_model -library_name ${design_top}_$view -cell_name $design_top $stage_dir/${design_top}_$view.lib
