source [file join [file dirname [info script]] common.tcl]
source $flow_dir/floorplan_procs.tcl

load_design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getName] eq $site_name} {
      set site $candidate
    }
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# MEASURED AREA
set cell_area [instance_area_um2 cell]
set macro_area [instance_area_um2 macro]
puts [format "synthesized cells %.1f um2, macros and blocks %.1f um2" $cell_area $macro_area]

# OUTLINE
if {$level_kind eq "slice"} {
  set macros [find_macros]
  set outline [slice_outline $cell_area $macro_area $macros]
} else {
  set outline [top_outline $cell_area]
}
lassign $outline die_width die_height core_box
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
if {$level_kind eq "slice"} {
  place_slice_macros $macros
} else {
  place_top_blocks
  place_top_macros
}

# TAPS
set ::env(TAP_CELL_NAME) $tap_master
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $platform_dir/openRoad/tapcell.tcl

# PINS
if {$level_kind eq "slice"} {
  place_slice_pins
} else {
  place_top_pins
  check_pins_off_reserved
}

# CHECKS
check_macros_legal
set handle [open $stage_dir/report.txt w]
report_line $handle "die (um)" [format "%.3f x %.3f" $die_width $die_height]
report_line $handle "core (um)" [format "%.3f %.3f %.3f %.3f" {*}$core_box]
report_line $handle "synthesized cell area (um2)" [format "%.1f" $cell_area]
report_line $handle "tap area (um2)" [format "%.1f" [instance_area_um2 physical]]
report_line $handle "macro area (um2)" [format "%.1f" $macro_area]
report_line $handle "utilization, synthesized" [format "%.1f%%" [expr {100.0 * ([instance_area_um2 {cell physical}] + $macro_area) / [core_area_um2]}]]
report_line $handle "utilization, with routed growth" [format "%.1f%%" [expr {100.0 * ($routed_growth * [instance_area_um2 {cell physical}] + $macro_area) / [core_area_um2]}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    report_line $handle "  [$inst getName]" [format "%s at %.3f %.3f" [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
close $handle
save_stage floorplan
