# Synthesis at the slow corner. Inputs come from the environment set by tools/tools.mk.

set top      $env(DESIGN_TOP)
set out_dir  $env(STAGE_DIR)
set lib_dir  $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# RVT goes first so that flops, ties and clock buffers come from it, and its
# time unit (ps) holds for the run. The macro views are in ns and come last.
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
foreach lib $cell_libs { read_liberty $lib }
foreach lib $env(MACRO_LIBS) { read_liberty $lib }
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) { read_lef $lef }

# DFFHQx4 has Q only and no scan twin. Scan flops and clock gates are left for
# the scan step and the clock-gate wrapper.
set_dont_use $env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count $env(THREADS)

# SOURCES
set rtl_options [list -top $top]
foreach box $env(BLACK_BOXES) { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options {*}$env(RTL_FILES)

# REGISTERS
# Registers keep their names and polarity, so that the sign-off RTL check and
# the equivalence check pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The constraints source the sign-off helpers, which lie outside the project.
read_sdc -read_dir $env(SDC_READ_DIR) $env(SYNTH_SDC)

synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

# RESULTS
# The path reports leave wide nets unbuffered, as layout will buffer them; the
# estimate counts those buffers.
write_netlist $out_dir/$top.v
report_results                     > $out_dir/results.txt
report_cell_usage -flat            > $out_dir/cells.txt
report_checks -path_count 5        > $out_dir/worst_paths.txt
report_estimate                    > $out_dir/estimate.txt
foreach {label pattern} $env(REPORT_UNITS) {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    puts "Warning: unit $label ($pattern) has no cells"
    continue
  }
  report_checks -through $cells > $out_dir/path_$label.txt
}
