set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CORNER)

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# LIBRARIES
# The first view of each group, as the flow reads a corner, so that FF's
# later SIMPLE RVT view is not taken.
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# LAYOUT AND PARASITICS
# A level alone comes from its database. The top is linked through the
# hierarchy from the routed netlists, so that each slice's parasitics are
# read under its instance. Linking gives every slice after the first a
# module name of its own, so the instances are named by the caller.
set blocks {}
if {[info exists ::env(DATABASE)]} {
  read_db $::env(DATABASE)
  read_spef $::env(SPEF)
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_verilog $::env(BLOCK_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -hier $::env(TOP)
  read_spef $::env(TOP_SPEF)
  set blocks $::env(BLOCK_INSTANCES)
  if {[llength $blocks] == 0} {
    error "no block instance given"
  }
  foreach instance $blocks {
    read_spef -path $instance $::env(BLOCK_SPEF)
  }
}

# CONSTRAINTS
# Port budgets count from the mean clock arrival, which the constraints find
# only once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SLACK BY CLOCK
# Figures in seconds, as the path reports give them. Failing means below
# -0.001 ps, in the path lists too.
set clock_figures {}
foreach check $::env(CHECKS) {
  set delay [dict get {setup max hold min} $check]
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    set paths [find_timing_paths -path_delay $delay -to $clock -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      lappend clock_figures "{\"check\": \"$check\", \"clock\": [json_string $name], \"worst\": null}"
      continue
    }
    # A later search frees the paths of this one, so they are read first.
    set worst [sta::time_ui_sta [get_property [lindex $paths 0] slack]]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    set total 0.0
    set failing [find_timing_paths -path_delay $delay -to $clock -slack_max -0.001 -group_path_count 1000000 \
      -endpoint_path_count 1]
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    lappend clock_figures [format "{\"check\": \"%s\", \"clock\": %s, \"worst\": %.6e, \"tns\": %.6e, \"failing\": %d, \"endpoint\": %s}" \
      $check [json_string $name] $worst [sta::time_ui_sta $total] [llength $failing] [json_string $endpoint]]
  }
}

# CELLS
# Masters of the level's own cells and of each slice's, counted for the
# threshold-voltage share.
foreach scope [concat {""} $blocks] {
  set masters($scope) {}
}
foreach instance [[ord::get_db_block] getInsts] {
  set scope [lindex [split [$instance getName] /] 0]
  if {$scope ni $blocks} {
    set scope ""
  }
  dict incr masters($scope) [[$instance getMaster] getName]
}
set cell_figures {}
foreach scope [concat {""} $blocks] {
  set counts {}
  foreach {master count} $masters($scope) {
    lappend counts "[json_string $master]: $count"
  }
  lappend cell_figures "[json_string $scope]: {[join $counts {, }]}"
}

# ENDPOINTS
# One path each: every setup endpoint below the bound (in the libraries'
# unit) and every hold endpoint below zero.
set sections [list "\"corner\": \"$corner\"" "\"sdc\": [json_string $::env(SDC)]" \
  "\"setup_bound\": [format %.6e [sta::time_ui_sta $::env(SETUP_BOUND)]]" \
  "\"checks\": \[[join [lmap check $::env(CHECKS) {json_string $check}] {, }]\]" \
  "\"clocks\": \[\n[join $clock_figures ",\n"]\n\]" "\"cells\": {\n[join $cell_figures ",\n"]\n}"]
foreach check $::env(CHECKS) {
  set delay [dict get {setup max hold min} $check]
  set bound [expr {$check eq "setup" ? $::env(SETUP_BOUND) : -0.001}]
  with_output_to_variable paths [list report_checks -path_delay $delay -slack_max $bound -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack -format json -digits 2]
  lappend sections "\"$check\": $paths"
}
set handle [open $::env(OUT_PREFIX).json w]
puts $handle "{[join $sections ",\n"]}"
close $handle
