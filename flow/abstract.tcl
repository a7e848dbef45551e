source [file join [file dirname [info script]] common.tcl]
set view $::env(VIEW)

# Top of the signal pins on a layer (dbu).
proc band_pin_top {block layer} {
  set top 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          set top [expr {max($top, [$box yMax])}]
        }
      }
    }
  }
  return $top
}

# Boxes of the signal wires and vias on a layer that start below a height,
# leaving out those over a pin of their own net.
proc band_wire_shapes {block layer height} {
  set boxes {}
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set own {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend own [list [$box xMin] [$box xMax]]
        }
      }
    }
    set itr [odb::dbWireShapeItr]
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
      if {[$shape yMin] >= $height} continue
      if {[$shape isVia]} {
        set on_layer [expr {[[[$shape getTechVia] getTopLayer] getName] eq [$layer getName]
                            || [[[$shape getTechVia] getBottomLayer] getName] eq [$layer getName]}]
      } else {
        set on_layer [expr {[[$shape getTechLayer] getName] eq [$layer getName]}]
      }
      if {!$on_layer} continue
      set over_pin 0
      foreach span $own {
        if {[$shape xMin] < [lindex $span 1] && [lindex $span 0] < [$shape xMax]} {
          set over_pin 1
        }
      }
      if {!$over_pin} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  puts "wire shapes of other nets in the pin band of [$layer getName]: [llength $boxes]"
  return $boxes
}

# LEF ABSTRACT
# The slice routes and carries its supplies on M1 to M5, so M6 and M7 stay
# free for the top.
if {$view eq "lef"} {
  load_design
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]

  # The slice's own wires on the strap layer may reach into the band of the
  # pins, below the part of the layer that is closed further down (in run 13
  # a wire 0.144 um from the edge shorted to a top wire). Each wire or via
  # shape there on that layer, of a net other than the pin's own above it,
  # stands as an obstruction.
  set pin_layer [$tech findLayer $pdn_strap_layer]
  set band_top [expr {[band_pin_top $block $pin_layer] + 2 * [$pin_layer getPitch]}]
  set band_shapes [band_wire_shapes $block $pin_layer $band_top]

  # The layers below the strap layer are closed over the whole die in this
  # session. On the strap layer the gaps between straps are closed from two
  # pitches above the signal pins, so the straps stay open for the top's via
  # stacks and the pins for its wires, whose ends keep their end-of-line
  # spacing. The wires go from the session first: the supply wires would
  # else close the strap pins, and the signal wires that start at the pins
  # would stand as obstructions on the pins themselves.
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach box $band_shapes {
    odb::dbObstruction_create $block $pin_layer {*}$box
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [$pin_layer getRoutingLevel]} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  set spacing [$pin_layer getSpacing]
  set clearance [expr {2 * [$pin_layer getPitch]}]
  set pin_top 0
  set straps {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$bterm getSigType] in {POWER GROUND}} {
          lappend straps [list [$box xMin] [$box xMax]]
        } else {
          set pin_top [expr {max($pin_top, [$box yMax])}]
        }
      }
    }
  }
  set left [$die xMin]
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap x0 x1
    if {$x0 - $spacing > $left} {
      odb::dbObstruction_create $block $pin_layer $left [expr {$pin_top + $clearance}] [expr {$x0 - $spacing}] [$die yMax]
    }
    set left [expr {$x1 + $spacing}]
  }
  if {$left < [$die xMax]} {
    odb::dbObstruction_create $block $pin_layer $left [expr {$pin_top + $clearance}] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_factor 0 $stage_dir/$design_top.lef
  exit
}

# TIMING MODEL
# The constraints leave out the input drivers for a view, since the top's own
# cells drive the slice pins and would else be counted twice.
set ::timing_view 1
load_design $view
read_constraints_with_tree
read_spef $::env(SPEF_FILE)
write_timing_model -library_name ${design_top}_$view -cell_name $design_top $stage_dir/${design_top}_$view.lib
