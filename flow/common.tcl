set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set design_top $::env(DESIGN_TOP)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
source $flow_dir/settings/$design_top.tcl
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

# GEOMETRY HELPERS
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Origin and step (dbu) of a layer's tracks across its preferred direction.
proc track_pattern {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no tracks on $layer_name"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [list $origin $step $count]
}

proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set t [expr {$x % $y}]
    set x $y
    set y $t
  }
  return [expr {$a / $x * $b}]
}

# TECHNOLOGY AND CELLS
proc read_technology {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# Cell views of one corner (SS, TT or FF). Macro and block views follow the
# cells, since the first library read sets the units. With several corners in
# the session, each file is read for its own corner.
proc read_corner {corner {several 0}} {
  global platform_dir
  set scope [expr {$several ? [list -corner $corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      # FF has a second, later SIMPLE RVT view; the first keeps the corners alike.
      read_liberty {*}$scope [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
  }
  foreach lib $::env(MACRO_LIBS_$corner) {
    read_liberty {*}$scope $lib
  }
}

proc load_design {{corners SS}} {
  global design_top
  read_technology
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      read_corner $corner 1
    }
  } else {
    read_corner $corners
  }
  if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
  } else {
    read_verilog $::env(NETLIST)
    link_design $design_top
  }
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::signal_wire_layers]} {
    set_wire_rc -signal -layers $::signal_wire_layers
  }
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(LAYOUT_HOOKS)
}

# Port budgets count from the mean clock arrival at the registers, which
# the constraints find only once the tree stands.
proc read_constraints_with_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# The kit's delay cells are barred with the other weak cells, but hold repair
# needs them: a register-file input wants about 60 ps, which takes five
# plain buffers at FF.
proc free_hold_cells {} {
  unset_dont_use $::hold_cells
}

# PADDING
# One site each side of every core master with five or more signal pins. The
# list comes from the libraries as read, and must be set again before every
# legalization because the placer keeps it only for the session.
proc padded_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} {
        continue
      }
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
          incr signal_pins
        }
      }
      if {$signal_pins >= 5} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

proc apply_padding {} {
  set masters [padded_masters]
  if {[llength $masters] == 0} {
    error "no master with five or more signal pins: the padding list is empty"
  }
  set_placement_padding -masters $masters -left 1 -right 1
  return [llength $masters]
}

# SUPPLIES
# Every supply pin of every instance must be on a net. New cells of a stage
# join the global connections first.
proc check_supplies {} {
  global_connect
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
        if {$unconnected <= 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$unconnected > 0} {
    error "$unconnected supply pins are unconnected"
  }
  puts "supplies connected"
}

# ROUTING FIGURES
# Gcell edges over capacity, counted in the global router's congestion
# report, which lists one violation for each.
proc global_route_overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# Markers in a detailed router's report, one violation each.
proc router_violations {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  return [global_route_overflow $report]
}

# Signal nets at the markers of a router's report: those it names, and
# those with a pin within a micron of a marker.
proc marker_nets {report} {
  set block [ord::get_db_block]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
  }
  set reach [dbu 1.0]
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set box [odb::Rect [expr {[dbu $x0] - $reach}] [expr {[dbu $y0] - $reach}] [expr {[dbu $x1] + $reach}] [expr {[dbu $y1] + $reach}]]
    foreach inst [$block getInsts] {
      if {![[[$inst getBBox] getBox] intersects $box]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} {
          continue
        }
        foreach shape [$iterm getGeometries] {
          if {[[lindex $shape end] intersects $box]} {
            lappend names [[$iterm getNet] getName]
            break
          }
        }
      }
    }
  }
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $name
    }
  }
  return $nets
}

proc worst_slack {path_delay} {
  with_output_to_variable text [list report_worst_slack -$path_delay -digits 3]
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack]} {
    error "no worst slack in: $text"
  }
  return $slack
}

# RESULTS
proc save_stage {name} {
  global stage_dir design_top
  write_db $stage_dir/$design_top.odb
  write_def $stage_dir/$design_top.def
  puts "saved stage $name in $stage_dir"
}

proc report_line {handle label value} {
  puts $handle [format "%-44s %s" $label $value]
}

proc core_area_um2 {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

proc instance_area_um2 {kinds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      set kind macro
    } elseif {$type eq "CORE_SPACER"} {
      set kind fill
    } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set kind physical
    } else {
      set kind cell
    }
    if {$kind in $kinds} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# TIMING REPORTS
# Worst paths, the named units' paths, slack, design rules, clocks and area
# of a stage, for the stage report.
proc write_timing_reports {{clocks_built 0}} {
  global stage_dir report_units
  report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {fanout} -digits 1 > $stage_dir/worst_paths.txt
  foreach {label pattern} $report_units {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
      puts "Warning: no cells match $pattern for $label"
      continue
    }
    report_checks -path_delay max -through $cells -fields {fanout} -digits 1 > $stage_dir/path_$label.txt
  }
  report_worst_slack -max -digits 1 > $stage_dir/worst_slack.txt
  report_tns -digits 1 > $stage_dir/tns.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/design_rules.txt
  if {$clocks_built} {
    report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 1 > $stage_dir/worst_hold_paths.txt
    report_worst_slack -min -digits 1 > $stage_dir/worst_hold_slack.txt
    report_tns -min -digits 1 > $stage_dir/hold_tns.txt
    set handle [open $stage_dir/clock_reports.txt w]
    foreach scene [sta::scenes] {
      set name [$scene name]
      puts $handle "CORNER $name"
      foreach command [list [list report_clock_latency -scenes $name -digits 1] \
                           [list report_clock_skew -scenes $name -digits 1] \
                           [list report_clock_skew -hold -scenes $name -digits 1]] {
        with_output_to_variable text $command
        puts $handle $text
      }
    }
    close $handle
    write_clock_figures $stage_dir/clocks.txt $::clock_ports
  }

  set cell_area [instance_area_um2 {cell physical}]
  set macro_area [instance_area_um2 macro]
  set handle [open $stage_dir/utilization.txt w]
  report_line $handle "core area (um2)" [format "%.1f" [core_area_um2]]
  report_line $handle "standard cells and taps (um2)" [format "%.1f" $cell_area]
  report_line $handle "macros (um2)" [format "%.1f" $macro_area]
  report_line $handle "utilization" [format "%.1f%%" [expr {100.0 * ($cell_area + $macro_area) / [core_area_um2]}]]
  close $handle
}
