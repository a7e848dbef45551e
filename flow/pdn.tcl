source [file join [file dirname [info script]] common.tcl]

load_design
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap offset that centres each strap between two reserved M7 tracks of the
# top level. The reserved tracks are every fifth M7 track from the origin.
proc strap_offset {} {
  global reserved_every
  lassign [track_pattern M7] origin step
  set period [expr {$reserved_every * $step}]
  set centre [expr {$origin + $period / 2}]
  set core_x [[[ord::get_db_block] getCoreArea] xMin]
  set offset [expr {($centre - $core_x) % $period}]
  return [microns $offset]
}

# STANDARD-CELL GRID
set strap_spacing [expr {[microns [expr {$reserved_every * [lindex [track_pattern M7] 1]}]] - $pdn_strap_width}]
set strap_offset [strap_offset]
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $pdn_strap_layer -width $pdn_strap_width -spacing $strap_spacing \
  -pitch $pdn_strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $pdn_strap_layer]

# MACRO GRIDS
# The register files carry their supplies on M4 across the whole footprint.
# The M5 straps cross them and are joined at every crossing.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells $pdn_macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid register_files -layers {M4 M5}

pdngen

# CHECKS
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage pdn
