set corner $::env(CORNER)
set prefix $::env(OUT_PREFIX)

# LIBRARIES
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[info commands read_lef] ne ""} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
}

# NETLISTS
# The slice's netlist defines the module that the top instantiates. The
# layout tools link it with its hierarchy kept, so that each slice's
# parasitics can be read under its instance, as the timer alone always does.
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[info commands ord::get_db] ne ""} {
  link_design -hier $::env(TOP)
} else {
  link_design $::env(TOP)
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach instance $::env(BLOCK_INSTANCES) {
  read_spef -path $instance $::env(BLOCK_SPEF)
}

# CONSTRAINTS
# Port budgets count from the mean clock arrival, which the constraints find
# only once the tree stands; before it the clocks stay ideal.
set ::clock_tree_built $::env(PROPAGATED)
read_sdc $::env(SDC)
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# SLACK BY CLOCK
set handle [open $prefix.txt w]
puts $handle "corner $corner"
puts $handle "clocks [expr {$::env(PROPAGATED) ? "propagated" : "ideal"}]"
foreach clock [all_clocks] {
  set name [get_property $clock name]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -to $clock -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts $handle "$check $name none"
      continue
    }
    # A later search frees the paths of this one, so they are read first.
    set slack [get_property [lindex $paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    set failing [find_timing_paths -path_delay $delay -to $clock -slack_max -0.001 -group_path_count 1000000 \
      -endpoint_path_count 1]
    puts $handle [format "%s %s %.1f %d %s" $check $name $slack [llength $failing] $endpoint]
  }
}
close $handle
report_checks -path_delay max -group_path_count 3 -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $prefix.hold.rpt

# CORE CLOCK ARRIVALS
# Every rising-edge register and register file on clk_core, clock gates left
# out, with its early and late arrival.
set handle [open $prefix.arrivals w]
foreach pin [all_registers -clock_pins -rise_clock clk_core -edge_triggered] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master]} {
    continue
  }
  puts $handle [format "%s %s %.2f %.2f" [get_full_name $pin] $master [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise]]
}
close $handle
