source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_procs.tcl
load_design {SS FF}
read_constraints_with_tree
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
hold_trunk_layers $clock_ports $clock_layers

# PIN BAND
# The slice's LEF abstract shows its pins bare, with the strap layer closed
# from two pitches above them. Other wires keep out of that band between the
# pins, so that the abstract holds for the top's wires.
if {$level_kind eq "slice"} {
  # A blockage counts as a wide shape, which the layer's spacing table keeps
  # three times the least spacing from a wire.
  set layer [[[ord::get_db] getTech] findLayer $pin_layer]
  set spacing [expr {3 * [$layer getSpacing]}]
  set edges {}
  set band_top 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend edges [list [$box xMin] [$box xMax]]
          set band_top [expr {max($band_top, [$box yMax])}]
        }
      }
    }
  }
  set band_top [expr {$band_top + 2 * [$layer getPitch]}]
  set die [$block getDieArea]
  set left [$die xMin]
  foreach edge [lsort -integer -index 0 $edges] {
    lassign $edge x0 x1
    if {$x0 - $spacing > $left} {
      odb::dbObstruction_create $block $layer $left [$die yMin] [expr {$x0 - $spacing}] $band_top
    }
    set left [expr {$x1 + $spacing}]
  }
  odb::dbObstruction_create $block $layer $left [$die yMin] [$die xMax] $band_top
}

# GLOBAL ROUTE
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $stage_dir/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
# Where port_budgets_after_parasitics is set (release 2.1's top), the
# constraints are read again once wires are estimated: the port budgets
# count from the register whose arrival is nearest the mean, and chosen
# without wires that register stood 21 ps early, so port paths read up to
# 27 ps better than in sign-off and flat timing.
if {[info exists port_budgets_after_parasitics]} {
  read_constraints_with_tree
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
free_hold_cells
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
repair_design
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]

# The last hold repair can leave a delay cell driving a long net into the
# register files beyond the slew limit, so design and hold repair take one
# more turn each.
repair_design
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
apply_padding
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
check_placement -verbose
check_supplies

# JUDGEMENT BEFORE DETAILED ROUTING
# Detailed routing starts only with timing nearly met and every gcell edge
# within its tracks. The global router's own overflow counts against the
# capacity less the layer adjustment: an edge or two at a macro corner can
# stay a track over that with free tracks left, so the routability check,
# which counts the real tracks, decides.
estimate_parasitics -global_routing
write_timing_reports 1
set overflow [global_route_overflow $stage_dir/congestion.rpt]
set routable [routes_fit_tracks $stage_dir/routability.rpt]
set worst [worst_slack max]
set handle [open $stage_dir/global_route.txt w]
report_line $handle "global route overflow (gcell edges)" $overflow
report_line $handle "routable within the real tracks" [expr {$routable ? "yes" : "no"}]
report_line $handle "worst setup slack on global routes (ps)" [format "%.1f" $worst]
report_line $handle "worst hold slack on global routes (ps)" [format "%.1f" [worst_slack min]]
close $handle
if {!$routable} {
  save_stage route
  error "global routes overflow the real tracks: see $stage_dir/routability.rpt and congestion.rpt"
}
if {$worst < $route_least_slack} {
  save_stage route
  error [format "worst setup slack %.1f ps on global routes is under %.1f ps" $worst $route_least_slack]
}

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check must come
# out clean and there is nothing for a repair to do.
set antennas [check_antennas -report_file $stage_dir/antennas.txt]
if {$antennas > 0} {
  error "$antennas antenna violations on global routes"
}

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
set violations [router_violations $stage_dir/drc.rpt]

# A marker or two can stay where the router has boxed itself in at a
# register-file pin. The nets at each marker lose their wires and are routed
# again around what stands.
for {set round 0} {$round < $reroute_rounds && $violations > 0} {incr round} {
  set nets [marker_nets $stage_dir/drc.rpt]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "rerouting [llength $nets] nets at $violations markers"
  detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
  set violations [router_violations $stage_dir/drc.rpt]
}

# TRUNK LAYERS
# The router leaves some trunk nets with runs on M3 or M2 beyond the ways
# into their pins, most of them where gated trees start in crowded rows.
# Those nets lose their wires and are routed again around what stands, for
# as many rounds as it takes.
set stubs [trunk_stubs $clock_ports $clock_layers]
for {set round 0} {$round < $trunk_reroute_rounds && [llength $stubs] > 0 && $violations == 0} {incr round} {
  foreach name $stubs {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  detailed_route -output_drc $stage_dir/drc.rpt -verbose 0
  set violations [router_violations $stage_dir/drc.rpt]
  set stubs [trunk_stubs $clock_ports $clock_layers]
}

# MACRO CUT
# At the top, the nets that cross the spine through the middle of each
# register file, against the horizontal tracks of that cut. Tracks count
# where the macro leaves their layer open and off the reserved tracks.
set cuts {}
if {$level_kind eq "top"} {
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set spine_low [$die yMin]
  set spine_high [$die yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
      set spine_high [expr {min($spine_high, [$box yMin])}]
    }
  }

  set tech [[ord::get_db] getTech]
  lassign [split $signal_layers -] lowest highest
  set lowest [[$tech findLayer $lowest] getRoutingLevel]
  set highest [[$tech findLayer $highest] getRoutingLevel]
  set horizontal {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $lowest && $level <= $highest && [$layer getDirection] eq "HORIZONTAL"} {
      lappend horizontal $layer
    }
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $macro_masters} continue
    set box [$inst getBBox]
    set closed {}
    foreach obstruction [$master getObstructions] {
      lappend closed [[$obstruction getTechLayer] getName]
    }
    set tracks {}
    foreach layer $horizontal {
      set name [$layer getName]
      set count 0
      set index 0
      foreach y [[$block findTrackGrid $layer] getGridY] {
        set reserved [expr {$name in $reserved_layers && $index % $reserved_every == 0}]
        set covered [expr {$name in $closed && $y >= [$box yMin] && $y <= [$box yMax]}]
        if {$y > $spine_low && $y < $spine_high && !$reserved && !$covered} {
          incr count
        }
        incr index
      }
      lappend tracks "$name $count"
    }
    lappend cuts [list [expr {([$box xMin] + [$box xMax]) / 2}] $tracks [$inst getName]]
  }
}

# Horizontal segments that span a cut's line inside the spine
set crossing [dict create]
set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
set point_codes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$cuts eq {} || [$net isSpecial] || $wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code in $path_codes} {
      set previous {}
    } elseif {$code in $point_codes} {
      lassign [$decoder getPoint] x y
      if {$previous ne {}} {
        lassign $previous x0 y0
        if {$y == $y0 && $y > $spine_low && $y < $spine_high} {
          foreach cut $cuts {
            set line [lindex $cut 0]
            if {min($x, $x0) < $line && max($x, $x0) > $line} {
              dict set crossing $line [$net getName] 1
            }
          }
        }
      }
      set previous [list $x $y]
    }
  }
  odb::delete_dbWireDecoder $decoder
}

set handle [open $stage_dir/route.txt w]
report_line $handle "global route overflow (gcell edges)" $overflow
report_line $handle "router violations" $violations
report_line $handle "trunk nets below the trunk layers" [llength $stubs]
foreach cut [lsort -real -index 0 $cuts] {
  lassign $cut line tracks name
  set nets [expr {[dict exists $crossing $line] ? [dict size [dict get $crossing $line]] : 0}]
  set total [tcl::mathop::+ {*}[lmap pair $tracks {lindex $pair 1}]]
  report_line $handle [format "nets across the spine at x = %.2f um" [microns $line]] \
    "$nets on $total tracks ([join $tracks {, }]) through $name"
}
close $handle
save_stage route
