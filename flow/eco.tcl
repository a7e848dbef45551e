source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_procs.tcl
load_design {SS FF}
read_constraints_with_tree
set block [ord::get_db_block]
set db [ord::get_db]
set input_spef [file rootname $::env(INPUT_DB)].spef
foreach corner {SS FF} {
  read_spef -corner $corner $input_spef
}

# PORT PATHS TO LVT
# Sign-off's port model reads the input paths a few ps slower than the flow's
# own timing does. Cells on input paths within the margin move from RVT to
# LVT of the same footprint, which needs no new wire. Flops and the hold
# buffers on those paths keep their masters.
set eco_port_margin 40
set swapped {}
foreach end [find_timing_paths -path_delay max -from [all_inputs] -slack_max $eco_port_margin \
               -group_path_count 2000 -endpoint_path_count 1] {
  foreach point [get_property $end points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} {
      continue
    }
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL"} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_R$} $master_name -> base]} {
      continue
    }
    if {[regexp {^(HB|SDF|DFF|ICG|TAP|FILL|DECAP)} $base]} {
      continue
    }
    set faster [$db findMaster ${base}_ASAP7_75t_L]
    if {$faster eq "NULL"} {
      continue
    }
    $inst swapMaster $faster
    lappend swapped [$inst getName]
  }
}
set swapped [lsort -unique $swapped]
puts "eco: [llength $swapped] cells on input paths moved to LVT"

# CHECKS
# The swap keeps every pin where it was, so the routing and the parasitics
# stand. Hold is judged again at both corners, since the faster cells take
# some of it.
set setup [worst_slack max]
set hold [worst_slack min]
set handle [open $stage_dir/eco.txt w]
report_line $handle "cells moved to LVT" [llength $swapped]
report_line $handle "worst setup slack (ps)" $setup
report_line $handle "worst hold slack (ps)" $hold
close $handle
if {$hold < 0} {
  error "the swap left hold at $hold ps"
}
check_placement -verbose
save_stage eco
write_verilog -remove_cells $fill_cells $stage_dir/$design_top.v
file copy -force $input_spef $stage_dir/$design_top.spef
write_timing_reports 1
