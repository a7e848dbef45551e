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
# As in the route stage, the port budgets' register is chosen again on the
# extracted wires where port_budgets_after_parasitics is set.
if {[info exists port_budgets_after_parasitics]} {
  read_constraints_with_tree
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

# HOLD ON EXTRACTED PARASITICS
# Hold repaired on global routes reads up to 20 ps less at FF once the
# layout is extracted, most of it on the payload inputs. Paths under the
# margin get delay cells here. Only the new cells are placed, and only the
# nets they split are routed again.
remove_fillers
set placed {}
set standing {}
foreach inst [$block getInsts] {
  dict set standing [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
hold_trunk_layers $clock_ports $clock_layers
global_route -start_incremental
free_hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $standing [$inst getName]]} {
    lappend added $inst
  }
}
puts "eco: [llength $added] cells added for hold"

# HOLD CELLS OVER THEIR NEED
# Where eco_trim_setup is set (release 2.1's top), a hold cell on a path
# within eco_trim_setup ps of missing setup at SS steps down to the next
# smaller hold cell as long as the hold slack through it at FF stays at
# eco_trim_hold ps or more. Hold repair on global routes chose some of them
# for more than extraction shows, and the repair above may add a cell ahead
# of them on a shared input: on the acknowledgment queue's read enable an
# HB4xp67 took 166 ps at SS and left 22 ps of hold at FF, and the input path
# missed setup by 9.6 ps in flat timing. The smaller cells are narrower, so
# they stay where they stand, and only their nets are routed again.
set trimmed {}
if {[info exists eco_trim_setup]} {
  set smaller {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67}
  foreach end [find_timing_paths -path_delay max -slack_max $eco_trim_setup -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [lsearch -exact $trimmed $inst] >= 0} {
        continue
      }
      while {[regexp {^(HB[0-9]xp67)_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> base vt]
             && [dict exists $smaller $base]} {
        set before [$inst getMaster]
        $inst swapMaster [$db findMaster [dict get $smaller $base]_ASAP7_75t_$vt]
        set hold_slack [get_property $pin slack_min]
        if {![string is double -strict $hold_slack] || $hold_slack < $eco_trim_hold} {
          $inst swapMaster $before
          break
        }
        if {[lsearch -exact $trimmed $inst] < 0} {
          lappend trimmed $inst
        }
      }
    }
  }
  puts "eco: [llength $trimmed] hold cells stepped down on paths near setup"
}

# HOLD ON INPUT PATHS BY THRESHOLD VOLTAGE
# Where eco_port_hold is set (release 2.2's top), a path from an input with
# less than eco_port_hold ps of hold at FF takes slower threshold voltages
# of the same footprint, SLVT to LVT and LVT to RVT, from its endpoint back,
# as long as every path through a changed cell keeps eco_port_hold_setup ps
# of setup at SS. No cell moves and no wire changes.
set slowed {}
if {[info exists eco_port_hold]} {
  foreach end [find_timing_paths -path_delay min -from [all_inputs] -slack_max $eco_port_hold \
                 -group_path_count 100 -endpoint_path_count 1] {
    set endpoint [get_property $end endpoint]
    set outputs {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
        set outputs [linsert $outputs 0 $pin]
      }
    }
    foreach pin $outputs {
      set hold [get_property $endpoint slack_min]
      if {[string is double -strict $hold] && $hold >= $eco_port_hold} {
        break
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL"} {
        continue
      }
      while {[regexp {^(.*)_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] -> base vt]
             && ![regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $base]} {
        set slower [$db findMaster ${base}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]]
        if {$slower eq "NULL"} {
          break
        }
        set before [$inst getMaster]
        $inst swapMaster $slower
        set setup [get_property $pin slack_max]
        if {![string is double -strict $setup] || $setup < $eco_port_hold_setup} {
          $inst swapMaster $before
          break
        }
        lappend slowed [$inst getName]
        set hold [get_property $endpoint slack_min]
        if {[string is double -strict $hold] && $hold >= $eco_port_hold} {
          break
        }
      }
    }
  }
  set slowed [lsort -unique $slowed]
  puts "eco: [llength $slowed] cells on input paths moved to slower threshold voltages for hold"
}
apply_padding
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
foreach inst [concat $added $trimmed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
set violations [router_violations $stage_dir/drc.rpt]
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# RESULTS
# Written before extraction, which drops the router's patches.
save_stage eco
write_verilog -remove_cells $fill_cells $stage_dir/$design_top.v

# CHECKS
# The swap keeps every pin where it was, and the hold cells change only the
# nets they split, so the layout is extracted once more and judged at both
# corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design_top.spef
foreach corner {SS FF} {
  read_spef -corner $corner $stage_dir/$design_top.spef
}
if {[info exists port_budgets_after_parasitics]} {
  read_constraints_with_tree
}
set setup [worst_slack max]
set hold [worst_slack min]
set handle [open $stage_dir/eco.txt w]
report_line $handle "cells moved to LVT" [llength $swapped]
report_line $handle "hold cells added" [llength $added]
if {[info exists eco_trim_setup]} {
  report_line $handle "hold cells stepped down" [llength $trimmed]
}
if {[info exists eco_port_hold]} {
  report_line $handle "cells slowed for hold on input paths" [llength $slowed]
}
report_line $handle "router violations" $violations
report_line $handle "worst setup slack (ps)" $setup
report_line $handle "worst hold slack (ps)" $hold
close $handle
write_timing_reports 1
if {$violations > 0} {
  error "$violations router violations are left: see $stage_dir/drc.rpt"
}
if {$hold < 0} {
  error "the eco left hold at $hold ps"
}
