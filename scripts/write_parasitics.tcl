set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# LIBRARIES
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# LAYOUT
if {[info exists ::env(DATABASE)]} {
  read_db $::env(DATABASE)
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
}
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}

# PARASITICS
# A routed layout is extracted. Before routing, wires are estimated from the
# placement on the layers that the level's settings name for them.
source $platform_dir/setRC.tcl
if {$routed > 0} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$level.spef
  set kind extracted
} else {
  source [file join [file dirname [info script]] .. flow settings $level.tcl]
  if {[info exists signal_wire_layers]} {
    set_wire_rc -signal -layers $signal_wire_layers
  }
  if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  estimate_parasitics -placement -spef_file $out_dir/$level.spef
  set kind estimated
}

# NETLIST AND RECORD
write_verilog $out_dir/$level.v
set handle [open $out_dir/views.txt w]
puts $handle "stage $::env(STAGE)"
puts $handle "parasitics $kind"
puts $handle "routed_nets $routed"
close $handle
