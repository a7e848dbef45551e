source [file join [file dirname [info script]] common.tcl]
set view $::env(VIEW)

# LEF ABSTRACT
# The layers up to M8 are closed over the die, but for a band along the edges
# that holds the signal pins and, on M6 and M7, the reserved tracks, which the
# chip may route over the block. On M9 only the gaps between the supply
# straps are closed. Wires leave the session first, so that only these
# obstructions and the cells' own stand in the abstract.
if {$view eq "lef"} {
  load_design
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Pin band: the deepest signal pin of the layer and two tracks more.
  proc pin_band {layer} {
    set depth 0
    set die [[ord::get_db_block] getDieArea]
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] ne $layer} {
            continue
          }
          set depth [expr {max($depth, min([$box xMax] - [$die xMin], [$die xMax] - [$box xMin], [$box yMax] - [$die yMin], [$die yMax] - [$box yMin]))}]
        }
      }
    }
    return [expr {$depth > 0 ? $depth + 2 * [$layer getPitch] : 0}]
  }

  set supply_layer [$tech findLayer [lindex $pdn_pin_layers 0]]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= [$supply_layer getRoutingLevel]} {
      continue
    }
    set band [pin_band $layer]
    set x0 [expr {[$die xMin] + $band}]
    set y0 [expr {[$die yMin] + $band}]
    set x1 [expr {[$die xMax] - $band}]
    set y1 [expr {[$die yMax] - $band}]
    if {[$layer getName] ni $reserved_layers} {
      odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
      continue
    }
    # A corridor keeps the layer's spacing to a wire on each reserved track.
    lassign [track_pattern [$layer getName]] origin step count
    set reach [expr {$step - [$layer getWidth] / 2}]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set low [expr {$horizontal ? $y0 : $x0}]
    set high [expr {$horizontal ? $y1 : $x1}]
    set from $low
    for {set track 0} {$track < $count} {incr track $reserved_every} {
      set position [expr {$origin + $track * $step}]
      set until [expr {min($position - $reach, $high)}]
      if {$until > $from} {
        if {$horizontal} {
          odb::dbObstruction_create $block $layer $x0 $from $x1 $until
        } else {
          odb::dbObstruction_create $block $layer $from $y0 $until $y1
        }
      }
      set from [expr {max($from, $position + $reach)}]
    }
    if {$high > $from} {
      if {$horizontal} {
        odb::dbObstruction_create $block $layer $x0 $from $x1 $high
      } else {
        odb::dbObstruction_create $block $layer $from $y0 $high $y1
      }
    }
  }

  # Gaps between the supply straps, which run across the die.
  set spacing [$supply_layer getSpacing]
  set straps {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $supply_layer} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set left [$die xMin]
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap s0 s1
    if {$s0 - $spacing > $left} {
      odb::dbObstruction_create $block $supply_layer $left [$die yMin] [expr {$s0 - $spacing}] [$die yMax]
    }
    set left [expr {max($left, $s1 + $spacing)}]
  }
  if {$left < [$die xMax]} {
    odb::dbObstruction_create $block $supply_layer $left [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_factor 0 $stage_dir/$design_top.lef
  exit
}

# CONSTRAINTS
# Each mode's constraints as the routed layout resolves them: the port budgets
# stand against the register whose clock arrives nearest the mean at SS, by
# name, so they can be read without the project's scripts.
if {$view in {func shift}} {
  load_design
  read_spef $::env(SPEF_FILE)
  read_constraints_with_tree
  write_sdc -no_timestamp $stage_dir/$design_top.$view.sdc
  exit
}

# TIMING MODEL
# One corner a session, so that each view carries its own corner's delays.
set ::timing_view 1
load_design $view
read_constraints_with_tree
read_spef $::env(SPEF_FILE)
write_timing_model -library_name ${design_top}_$view -cell_name $design_top $stage_dir/${design_top}_$view.lib
