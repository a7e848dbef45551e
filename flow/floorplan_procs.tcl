proc find_macros {} {
  global macro_master macro_order
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
      lappend found [$inst getName]
    }
  }
  set ordered {}
  foreach pattern $macro_order {
    foreach name [lsort -dictionary $found] {
      if {[string match $pattern $name] && $name ni $ordered} {
        lappend ordered $name
      }
    }
  }
  foreach name [lsort -dictionary $found] {
    if {$name ni $ordered} {
      lappend ordered $name
    }
  }
  return $ordered
}

# Offset (dbu) of the lowest signal pin centre of a master from its origin.
proc first_pin_offset {master} {
  set lowest {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$lowest eq "" || $centre < $lowest} {
          set lowest $centre
        }
      }
    }
  }
  return $lowest
}

# SLICE OUTLINE
# The macros' origin lies on the row grid and puts their M4 pins on M4 tracks.
# The core ends at the first row boundary above the macros, so their top
# edges are flush with it to within a row and no row fits above them. The
# tracks are read from a first, provisional floorplan.
proc slice_outline {cell_area macro_area macros} {
  global core_margin target_die_height target_utilization routed_growth tap_distance site_width row_height macro_master
  set master [[ord::get_db] findMaster $macro_master]
  set macro_height [microns [$master getHeight]]

  initialize_floorplan -die_area [list 0 0 100 [expr {$target_die_height}]] \
    -core_area [list $core_margin $core_margin [expr {100 - $core_margin}] [expr {$target_die_height - $core_margin}]] \
    -site asap7sc7p5t
  source $::platform_dir/openRoad/make_tracks.tcl
  lassign [track_pattern M4] m4_origin m4_step
  set pin_offset [first_pin_offset $master]

  set best {}
  for {set rows_below 0} {$rows_below < 400} {incr rows_below} {
    set y0 [expr {[dbu $core_margin] + $rows_below * [dbu $row_height]}]
    if {($y0 + $pin_offset - $m4_origin) % $m4_step != 0} {
      continue
    }
    set core_rows [expr {int(ceil(([microns $y0] + $macro_height - $core_margin) / $row_height - 1e-6))}]
    set die_height [expr {2 * $core_margin + $core_rows * $row_height}]
    if {$best eq "" || abs($die_height - $target_die_height) < abs([lindex $best 1] - $target_die_height)} {
      set best [list $y0 $die_height]
    }
  }
  lassign $best macro_y die_height
  set ::macro_y [microns $macro_y]
  set core_height [expr {$die_height - 2 * $core_margin}]

  set core_width 100.0
  for {set pass 0} {$pass < 3} {incr pass} {
    set rows [expr {int($core_height / $row_height)}]
    set tap_area [expr {$rows * (ceil($core_width / $tap_distance) + 2) * 0.108 * $row_height}]
    set core_width [expr {($routed_growth * ($cell_area + $tap_area) + $macro_area) / $target_utilization / $core_height}]
    set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  }
  set die_width [expr {$core_width + 2 * $core_margin}]
  set core_box [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$die_height - $core_margin}]]
  puts [format "slice outline %.3f x %.3f, core %.3f x %.3f, macros at y %.3f" $die_width $die_height $core_width $core_height $::macro_y]
  return [list $die_width $die_height $core_box]
}

# SLICE MACROS
proc place_slice_macros {macros} {
  global macro_master min_channel_width macro_halo site_width
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $macro_master]
  set macro_width [microns [$master getWidth]]
  set pair_step [expr {ceil($macro_width / $site_width) * $site_width}]
  set pair_width [expr {$pair_step + $macro_width}]
  set pairs [expr {[llength $macros] / 2}]
  if {[llength $macros] != 2 * $pairs || $pairs == 0} {
    error "expected macros in pairs, found [llength $macros]"
  }
  set core_x [microns [$core xMin]]
  set core_width [microns [$core dx]]
  set channel [expr {($core_width - $pairs * $pair_width) / ($pairs + 1)}]
  if {$channel < $min_channel_width + $macro_halo} {
    error [format "channels of %.2f um between macro pairs are under %.1f um" $channel [expr {$min_channel_width + $macro_halo}]]
  }
  for {set i 0} {$i < $pairs} {incr i} {
    set x [expr {$core_x + $channel * ($i + 1) + $pair_width * $i}]
    set x [expr {$core_x + floor(($x - $core_x) / $site_width) * $site_width}]
    place_macro -macro_name [lindex $macros [expr {2 * $i}]] -location [list $x $::macro_y] -orientation R0 -exact
    place_macro -macro_name [lindex $macros [expr {2 * $i + 1}]] -location [list [expr {$x + $pair_step}] $::macro_y] -orientation MY -exact
  }
  foreach name $macros {
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# PINS
proc port_order {ports groups} {
  set ordered {}
  foreach pattern $groups {
    set members {}
    foreach port $ports {
      if {[regexp $pattern $port] && $port ni $ordered} {
        lappend members $port
      }
    }
    lappend ordered {*}[lsort -dictionary $members]
  }
  set missing {}
  foreach port $ports {
    if {$port ni $ordered} {
      lappend missing $port
    }
  }
  if {[llength $missing] > 0} {
    error "ports in no pin group: [lrange $missing 0 9]"
  }
  return $ordered
}

proc signal_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend ports [$bterm getName]
  }
  return $ports
}

# Spreads ports over a run of tracks with the clock on the middle track.
proc place_edge_pins {ports clock layer edge first_track last_track} {
  lassign [track_pattern $layer] origin step
  set slots [expr {[llength $ports] + 1}]
  if {$slots % 2 == 0} {
    incr slots
  }
  set middle [expr {($first_track + $last_track) / 2}]
  set half [expr {min($middle - $first_track, $last_track - $middle)}]
  set half_slots [expr {($slots - 1) / 2}]
  if {$half < $half_slots} {
    error "$edge edge has $half tracks each side of the middle for $half_slots pins"
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pins [linsert $ports [expr {[llength $ports] / 2}] $clock]
  if {[llength $pins] < $slots} {
    set pins [linsert $pins end-[expr {[llength $ports] / 2 - 1}] {}]
  }
  for {set j 0} {$j < $slots} {incr j} {
    set port [lindex $pins $j]
    if {$port eq ""} {
      continue
    }
    set track [expr {$middle - $half + int(round(double($j) * 2 * $half / ($slots - 1)))}]
    if {$port eq $clock} {
      set track $middle
    }
    set position [microns [expr {$origin + $track * $step}]]
    switch $edge {
      bottom { set location [list $position [microns [$die yMin]]] }
      top    { set location [list $position [microns [$die yMax]]] }
      left   { set location [list [microns [$die xMin]] $position] }
      right  { set location [list [microns [$die xMax]] $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
}

proc place_slice_pins {} {
  global pin_layer pin_edge clock_port pin_groups
  set ports [signal_ports]
  set ports [lsearch -all -inline -not -exact $ports $clock_port]
  set ordered [port_order $ports $pin_groups]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [track_pattern $pin_layer] origin step count
  set first [expr {int(ceil(double([$core xMin] - $origin) / $step))}]
  set last [expr {int(floor(double([$core xMax] - $origin) / $step))}]
  place_edge_pins $ordered $clock_port $pin_layer $pin_edge $first $last
}

# CHECKS
# A macro must lie inside the core, on the site and row grid, with an allowed
# orientation, apart from every other macro, and with its pins on tracks.
proc check_macros_legal {} {
  global site_width row_height
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  lassign [track_pattern M4] m4_origin m4_step
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [dbu $site_width] != 0 || ([$box yMin] - [$core yMin]) % [dbu $row_height] != 0} {
      lappend faults "$name is off the placement grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend faults "$name is turned ([$inst getOrient])"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "M4"} {
            continue
          }
          set centre_y [expr {[$box yMin] + ([$geometry yMin] + [$geometry yMax]) / 2}]
          if {[$inst getOrient] in {MX R180}} {
            set centre_y [expr {[$box yMax] - ([$geometry yMin] + [$geometry yMax]) / 2}]
          }
          if {($centre_y - $m4_origin) % $m4_step != 0} {
            lappend faults "$name pin [[$iterm getMTerm] getName] is off the M4 tracks"
          }
        }
      }
    }
  }
  if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
      puts "illegal macro placement: $fault"
    }
    error "[llength $faults] macro placement faults"
  }
  puts "macro placement legal: [llength $boxes] macros"
}
