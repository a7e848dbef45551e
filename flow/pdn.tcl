source [file join [file dirname [info script]] common.tcl]
source $flow_dir/floorplan_procs.tcl

load_design
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Supply shapes on M6 or M7, vias included, that cover a reserved track, as
# {net sbox} pairs.
proc reserved_track_faults {} {
  global reserved_layers reserved_every
  set block [ord::get_db_block]
  set faults {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        set shapes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
        foreach shape $shapes {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ni $reserved_layers} {
            continue
          }
          if {[$layer getDirection] eq "HORIZONTAL"} {
            set span [list [$shape yMin] [$shape yMax]]
          } else {
            set span [list [$shape xMin] [$shape xMax]]
          }
          if {[on_reserved_track [$layer getName] {*}$span]} {
            lappend faults $swire $sbox
            break
          }
        }
      }
    }
  }
  return $faults
}

# The grid builder's own channel straps near the core edge do not follow the
# strap plan, and their via stacks can land on a reserved track. Those stacks
# and their fill patches are taken out whole; the grid check afterwards shows
# that nothing is cut off.
proc clear_reserved_tracks {} {
  set removed 0
  foreach {swire sbox} [reserved_track_faults] {
    if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} {
      error "a supply wire runs on a reserved track: [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
    }
    set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
    lappend stacks($swire) [list $x $y]
  }
  foreach swire [array names stacks] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach place $stacks($swire) {
        if {abs($x - [lindex $place 0]) <= 1 && abs($y - [lindex $place 1]) <= 1} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
  set left [llength [reserved_track_faults]]
  if {$left > 0} {
    error "$left supply shapes still cover reserved tracks"
  }
  puts "supply shapes keep off the reserved tracks ($removed vias of channel straps taken out)"
}

# Each stack from M5 to M8 takes its M6 track wherever it stands, and the
# stacks under one M8 strap share one track. In the spine, whose M6 carries
# the nets that cross it, only one M8 strap of a net in spine_stack_every
# keeps its stacks, except over a register file, whose current the M5 straps
# cannot carry far. There one in the master's own count keeps them, and
# none in the halo, where the router reaches the macro's pins.
proc thin_spine_stacks {} {
  global block_master pdn_macro_masters spine_stack_every register_file_stack_every
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set south_top [$die yMin]
  set north_bottom [$die yMax]
  set kept_areas {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq $block_master} {
      if {([$box yMin] + [$box yMax]) / 2 < $middle} {
        set south_top [expr {max($south_top, [$box yMax])}]
      } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
      }
    } elseif {$master in $pdn_macro_masters} {
      lappend kept_areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [dict get $register_file_stack_every $master]]
    }
  }
  set removed 0
  foreach net_name {VDD VSS} {
    # Stack shapes in the spine: cuts from V5 to V7 and the M6 and M7 pads
    set shapes {}
    set rows {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {$y <= $south_top || $y >= $north_bottom} {
          continue
        }
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          set cuts {}
          foreach via_box [$via getBoxes] {
            set layer [$via_box getTechLayer]
            if {[$layer getType] eq "CUT"} {
              lappend cuts [$layer getName]
            }
          }
          if {[llength [lsearch -all -inline -regexp $cuts {^V[567]$}]] == 0} {
            continue
          }
          if {"V7" in $cuts} {
            dict set rows $y 1
          }
        } elseif {[[$sbox getTechLayer] getName] ni {M6 M7}} {
          continue
        }
        lappend shapes [list $sbox [expr {([$sbox xMin] + [$sbox xMax]) / 2}] $y]
      }
    }

    # Rows are the M8 straps' centres, counted from the south
    set rows [lsort -integer [dict keys $rows]]
    foreach item $shapes {
      lassign $item sbox x y
      set row 0
      set distance {}
      for {set index 0} {$index < [llength $rows]} {incr index} {
        set gap [expr {abs($y - [lindex $rows $index])}]
        if {$distance eq "" || $gap < $distance} {
          set distance $gap
          set row $index
        }
      }
      set every $spine_stack_every
      foreach area $kept_areas {
        lassign $area x0 y0 x1 y1 area_every
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set every [expr {min($every, $area_every)}]
        }
      }
      if {$row % $every != 0} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
  puts "spine stacks thinned: $removed shapes taken out"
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

# UPPER GRID
# The top feeds the spine's M5 and the slices' M5 straps from M8 and M9. The
# M8 straps are centred midway between two reserved M6 tracks, so the stacks
# from M5 to M8 under them, two cut rows high in the spine and three on the
# slices' pins, keep their M6 and M7 pads off the reserved tracks. The cut
# pitches keep the V6 and V8 arrays within the kit's spacing rules.
if {$level_kind eq "top"} {
  lassign [track_pattern M6] m6_origin m6_step
  set period [expr {$reserved_every * $m6_step}]
  set core_y [[$block getCoreArea] yMin]
  set upper_offset [microns [expr {($m6_origin + $period / 2 - $core_y) % $period}]]
  set upper_spacing [expr {$pdn_upper_pitch / 2 - $pdn_upper_width}]
  add_pdn_stripe -grid core -layer M8 -width $pdn_upper_width -spacing $upper_spacing \
    -pitch $pdn_upper_pitch -offset [expr {$upper_offset + 2 * [microns $period]}]
  add_pdn_stripe -grid core -layer M9 -width $pdn_upper_width -spacing $upper_spacing \
    -pitch $pdn_upper_pitch -offset [expr {$pdn_upper_pitch / 4}]
  add_pdn_connect -grid core -layers [list $pdn_strap_layer M8] -max_rows $pdn_stack_rows -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # The slices' M5 strap pins are joined to the M8 straps that cross them.
  # The halo keeps the spine's M5 straps back from the slices' pin edges, as
  # the M8 straps beside those edges would otherwise draw them up to the
  # pins.
  define_pdn_grid -name slices -voltage_domains CORE -macro -cells $block_master \
    -halo [list $block_halo $block_halo $block_halo $block_halo]
  add_pdn_connect -grid slices -layers [list $pdn_strap_layer M8] -max_rows $pdn_block_stack_rows -cut_pitch 0.078

}

# MACRO GRIDS
# The register files carry their supplies on M4 across the whole footprint.
# The M5 straps cross them and are joined at every crossing.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells $pdn_macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid register_files -layers {M4 M5}

pdngen

# RESERVED TRACKS
# Laid after the grid, whose shapes keep off them by construction: the grid
# builder would take them for blockages of its via stacks.
if {$level_kind eq "top"} {
  thin_spine_stacks
  clear_reserved_tracks
  reserve_tracks
}

# CHECKS
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage pdn
