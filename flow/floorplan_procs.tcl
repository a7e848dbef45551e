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
# tracks are read from a first, provisional floorplan. Of the heights that
# this allows, the one whose top die comes nearest the aspect target is
# taken, and the width follows from the area, unless the settings fix it.
proc slice_core_width {cell_area macro_area core_height} {
  global target_utilization routed_growth tap_distance site_width row_height
  if {[info exists ::fixed_core_width]} {
    return $::fixed_core_width
  }
  set core_width 100.0
  for {set pass 0} {$pass < 3} {incr pass} {
    set rows [expr {int($core_height / $row_height)}]
    set tap_area [expr {$rows * (ceil($core_width / $tap_distance) + 2) * 0.108 * $row_height}]
    set core_width [expr {($routed_growth * ($cell_area + $tap_area) + $macro_area) / $target_utilization / $core_height}]
    set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  }
  return $core_width
}

proc slice_outline {cell_area macro_area macros} {
  global site_name core_margin row_height macro_master
  global top_aspect top_added_width top_added_height
  set master [[ord::get_db] findMaster $macro_master]
  set macro_height [microns [$master getHeight]]

  initialize_floorplan -die_area {0 0 100 100} \
    -core_area [list $core_margin $core_margin [expr {100 - $core_margin}] [expr {100 - $core_margin}]] \
    -site $site_name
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
    set core_width [slice_core_width $cell_area $macro_area [expr {$die_height - 2 * $core_margin}]]
    set die_width [expr {$core_width + 2 * $core_margin}]
    set aspect [expr {(2 * $die_width + $top_added_width) / (2 * $die_height + $top_added_height)}]
    if {$best eq "" || abs($aspect - $top_aspect) < abs([lindex $best 3] - $top_aspect)} {
      set best [list $y0 $die_height $core_width $aspect]
    }
  }
  lassign $best macro_y die_height core_width aspect
  set ::macro_y [microns $macro_y]
  set core_height [expr {$die_height - 2 * $core_margin}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set core_box [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$die_height - $core_margin}]]
  puts [format "slice outline %.3f x %.3f, core %.3f x %.3f, macros at y %.3f, top die about %.2f:1" \
    $die_width $die_height $core_width $core_height $::macro_y $aspect]
  return [list $die_width $die_height $core_box]
}

# M5 STRAPS
# Strap offset that centres each strap on the M7 track midway between two
# reserved M7 tracks of the top level, which are every fifth from the origin.
proc strap_offset {} {
  global reserved_every
  lassign [track_pattern M7] origin step
  set period [expr {$reserved_every * $step}]
  set centre [expr {$origin + ($reserved_every / 2) * $step}]
  set core_x [[[ord::get_db_block] getCoreArea] xMin]
  set offset [expr {($centre - $core_x) % $period}]
  return [microns $offset]
}

# Distance from a pin edge to the nearest M5 strap on either side (um), the
# second rail's straps taken on both sides of the first's. A strap just
# inside a register file's pin edge lands its vias on the supply rows among
# the pins.
proc strap_clearance {edge} {
  global pdn_strap_pitch pdn_strap_width reserved_every
  set core_x [microns [[[ord::get_db_block] getCoreArea] xMin]]
  set first [expr {$core_x + [strap_offset]}]
  set apart [expr {$reserved_every * [microns [lindex [track_pattern M7] 1]]}]
  set clearance {}
  foreach centre [list [expr {$first - $apart}] $first [expr {$first + $apart}]] {
    set k [expr {int(floor(($edge - $centre) / $pdn_strap_pitch))}]
    foreach step [list $k [expr {$k + 1}]] {
      set gap [expr {abs($centre + $step * $pdn_strap_pitch - $edge) - $pdn_strap_width / 2}]
      if {$clearance eq "" || $gap < $clearance} {
        set clearance $gap
      }
    }
  }
  return $clearance
}

# Free M5 between a pin edge and the nearest strap on its outer side (um),
# direction -1 looking west and 1 looking east. The two straps of a pitch
# stand one reserved-track period apart, as the grid lays them.
proc strap_room {edge direction} {
  global pdn_strap_pitch pdn_strap_width reserved_every
  set core_x [microns [[[ord::get_db_block] getCoreArea] xMin]]
  set first [expr {$core_x + [strap_offset]}]
  set second [expr {$first + $reserved_every * [microns [lindex [track_pattern M7] 1]]}]
  set k [expr {int(floor(($edge - $first) / $pdn_strap_pitch))}]
  set room {}
  foreach centre [list $first $second] {
    foreach step [list [expr {$k - 1}] $k [expr {$k + 1}] [expr {$k + 2}]] {
      set x [expr {$centre + $step * $pdn_strap_pitch}]
      set gap [expr {$direction * ($x - $edge) - $pdn_strap_width / 2}]
      if {$gap >= -$pdn_strap_width && ($room eq "" || $gap < $room)} {
        set room $gap
      }
    }
  }
  return $room
}

# Distance (um) from a pin edge inward to the first M5 track over the pins,
# direction 1 for pins on a west edge and -1 for an east edge. The register
# files' M4 pins are 24 nm long and end 24 nm from their own supply stripes.
# With an M5 track over the pins, the router reached some of them with a
# wire end that broke the end-of-line spacing to the stripe, and with one
# just inside the edge every one of them.
proc pin_track_depth {edge direction} {
  lassign [track_pattern M5] origin step
  set edge [dbu $edge]
  if {$direction > 0} {
    set depth [expr {($step - ($edge - $origin) % $step) % $step}]
  } else {
    set depth [expr {($edge - $origin) % $step}]
  }
  return [microns $depth]
}

# SLICE MACROS
# Within a strap pitch of where the channels put it, each pair takes the
# place and the gap between its macros that leave most M5 outside both pin
# edges: nets shared by the two macros come down there from across the pair.
proc place_slice_macros {macros} {
  global macro_master min_channel_width macro_halo site_width pdn_strap_pitch min_pin_track_depth
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $macro_master]
  set macro_width [microns [$master getWidth]]
  # The macros of a pair stand two sites apart beyond the site grid, since
  # their blockages on M1 to M3 would else face each other closer than the
  # layers' spacing.
  set pair_step [expr {(ceil($macro_width / $site_width) + 2) * $site_width}]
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
  set reach [expr {int(ceil($pdn_strap_pitch / 2 / $site_width))}]
  for {set i 0} {$i < $pairs} {incr i} {
    set x0 [expr {$core_x + $channel * ($i + 1) + $pair_width * $i}]
    set x0 [expr {$core_x + floor(($x0 - $core_x) / $site_width) * $site_width}]
    set best {}
    for {set shift -$reach} {$shift <= $reach} {incr shift} {
      for {set extra 0} {$extra <= 14} {incr extra} {
        set x [expr {$x0 + $shift * $site_width}]
        set step [expr {$pair_step + $extra * $site_width}]
        set east [expr {$x + $step + $macro_width}]
        if {[pin_track_depth $x 1] < $min_pin_track_depth || [pin_track_depth $east -1] < $min_pin_track_depth} {
          continue
        }
        set room [expr {min([strap_room $x -1], [strap_room $east 1])}]
        if {$best eq "" || $room > [lindex $best 0] + 1e-6} {
          set best [list $room $x $step]
        }
      }
    }
    if {$best eq ""} {
      error "no place for macro pair $i keeps the M5 tracks off its pin edges"
    }
    lassign $best room x step
    puts [format "macro pair %d at %.3f, %.3f um apart, %.2f um of M5 beside its pin edges" $i $x [expr {$step - $macro_width}] $room]
    place_macro -macro_name [lindex $macros [expr {2 * $i}]] -location [list $x $::macro_y] -orientation R0 -exact
    place_macro -macro_name [lindex $macros [expr {2 * $i + 1}]] -location [list [expr {$x + $step}] $::macro_y] -orientation MY -exact
    pin_corner_blockage $x
    pin_corner_blockage [expr {$x + $step + $macro_width}]
  }
  foreach name $macros {
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# The wires of a macro's pin edge turn down into the rows below it at the
# edge's lower end, where global routing overflowed with the rows filled as
# elsewhere. A soft blockage keeps the global placer off that corner.
proc pin_corner_blockage {edge_x} {
  global macro_corner_blockage
  lassign $macro_corner_blockage width height
  set box [list [expr {$edge_x - $width / 2}] [expr {$::macro_y - $height}] [expr {$edge_x + $width / 2}] $::macro_y]
  set blockage [odb::dbBlockage_create [ord::get_db_block] {*}[lmap value $box {dbu $value}]]
  $blockage setSoft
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

  # Settings may keep a layer's routing off the band along the pin edge.
  global pin_edge_keepout
  if {[info exists pin_edge_keepout]} {
    if {$pin_edge ne "bottom"} {
      error "pin_edge_keepout is written for pins on the bottom edge"
    }
    lassign $pin_edge_keepout layer height
    set die [$block getDieArea]
    odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [dbu $height]}]
  }
}

# CHECKS
# A macro must lie inside the core, on the site and row grid, with an allowed
# orientation, apart from every other macro, and with its pins on tracks. A
# slice at the top keeps to the row grid and to the grid of block_grid_x.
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
    set partition [expr {[info exists ::block_master] && [$master getName] eq $::block_master}]
    if {$partition} {
      set x_grid_fault [expr {[$box xMin] % [block_grid_x] != 0}]
    } else {
      set x_grid_fault [expr {([$box xMin] - [$core xMin]) % [dbu $site_width] != 0}]
    }
    if {$x_grid_fault || ([$box yMin] - [$core yMin]) % [dbu $row_height] != 0} {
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
      if {$partition || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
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

# TOP OUTLINE
# Grid for the slice origins in x: the M5 pitch and the period of the
# reserved M7 tracks, so slice pins land on M5 tracks and slice straps keep
# their place between reserved tracks.
proc block_grid_x {} {
  global reserved_every
  set tech [[ord::get_db] getTech]
  set m5 [[$tech findLayer M5] getPitch]
  set m7 [[$tech findLayer M7] getPitch]
  return [lcm $m5 [expr {$reserved_every * $m7}]]
}

# The core is the slices' bounding box. The strips between the slices and the
# die edge hold pins only, so they get no rows and no grid, and the grid
# builder finds no narrow channel there to repair with straps of its own.
proc top_outline {cell_area} {
  global block_master slice_edge_gap channel_width spine_height core_margin row_height
  set master [[ord::get_db] findMaster $block_master]
  if {$master eq "NULL"} {
    error "no view of $block_master"
  }
  set slice_width [microns [$master getWidth]]
  set slice_height [microns [$master getHeight]]
  set grid [microns [block_grid_x]]

  set x_west [expr {ceil($slice_edge_gap / $grid) * $grid}]
  set x_east [expr {$x_west + floor(($slice_width + $channel_width) / $grid) * $grid}]
  set die_width [expr {$x_east + $slice_width + $x_west}]
  set y_south [expr {$core_margin + ceil(($slice_edge_gap - $core_margin) / $row_height) * $row_height}]
  set y_north [expr {$core_margin + ceil(($y_south + $slice_height + $spine_height - $core_margin) / $row_height) * $row_height}]
  set die_height [expr {$y_north + $slice_height + $y_south}]
  set ::block_origins [dict create west $x_west east $x_east south $y_south north $y_north]
  set ::spine_band [list [expr {$y_south + $slice_height}] $y_north]
  puts [format "top outline %.3f x %.3f, slices %.3f x %.3f, channel %.3f, spine %.3f" \
    $die_width $die_height $slice_width $slice_height [expr {$x_east - $x_west - $slice_width}] [expr {$y_north - $y_south - $slice_height}]]
  set core_left [expr {floor($x_west / $::site_width) * $::site_width}]
  set core_right [expr {ceil(($x_east + $slice_width) / $::site_width) * $::site_width}]
  set core_box [list $core_left $y_south $core_right [expr {$y_north + $slice_height}]]
  return [list $die_width $die_height $core_box]
}

# North slices stand R0 and south slices MX, so every slice turns its pin edge
# to the spine.
proc place_top_blocks {} {
  global block_places
  set block [ord::get_db_block]
  foreach {name row column} $block_places {
    if {[$block findInst $name] eq "NULL"} {
      error "no slice instance $name"
    }
    set x [dict get $::block_origins $column]
    set y [dict get $::block_origins $row]
    set orient [expr {$row eq "north" ? "R0" : "MX"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# Origin below a given top edge, on the row grid, with the M4 pins on tracks.
proc macro_origin_below {master top_edge} {
  global row_height
  set core_y [[[ord::get_db_block] getCoreArea] yMin]
  lassign [track_pattern M4] m4_origin m4_step
  set pin_offset [first_pin_offset $master]
  set y [expr {$core_y + int(floor(double([dbu $top_edge] - [$master getHeight] - $core_y) / [dbu $row_height])) * [dbu $row_height]}]
  while {($y + $pin_offset - $m4_origin) % $m4_step != 0} {
    set y [expr {$y - [dbu $row_height]}]
  }
  return [microns $y]
}

# NORTH CHANNEL
# The acknowledgment queue halves stand one above the other in the channel
# between the north slices, on the way from the merge in the spine to the
# north-edge pins, so they close no layer across the spine. The high half is
# flush with the core's north edge and turns its pins west, the low half
# stands below it and turns them east. Each takes the x within the channel,
# on the site grid and at least channel_macro_clearance from both slices,
# that puts an M5 track over its pins and leaves most room to the nearest
# strap; the close queue keeps its place in the spine.
proc place_channel_macros {names} {
  global site_width macro_halo channel_macro_clearance
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x [microns [$core xMin]]
  set west_edge [expr {[dict get $::block_origins west] + [microns [[[ord::get_db] findMaster $::block_master] getWidth]]}]
  set east_edge [dict get $::block_origins east]
  set top_edge [microns [$core yMax]]
  foreach name $names orient {R0 MY} {
    set master [[$block findInst $name] getMaster]
    set width [microns [$master getWidth]]
    set best {}
    set k [expr {int(ceil(($west_edge + $channel_macro_clearance - $core_x) / $site_width))}]
    while {1} {
      set x [expr {$core_x + $k * $site_width}]
      if {$x + $width > $east_edge - $channel_macro_clearance + 1e-6} break
      set pin_edge [expr {$orient eq "R0" ? $x : $x + $width}]
      set direction [expr {$orient eq "R0" ? 1 : -1}]
      if {[pin_track_depth $pin_edge $direction] >= $::min_pin_track_depth} {
        set room [strap_clearance $pin_edge]
        if {$best eq "" || $room > [lindex $best 0] + 1e-6} {
          set best [list $room $x]
        }
      }
      incr k
    }
    if {$best eq ""} {
      error "no place in the north channel for $name puts an M5 track over its pins"
    }
    set x [lindex $best 1]
    set y [macro_origin_below $master $top_edge]
    puts [format "%s %s in the north channel at %.3f %.3f, straps %.2f um from its pin edge" $name $orient $x $y [lindex $best 0]]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    set top_edge [expr {$y - 2 * $macro_halo}]
  }
}

proc place_top_macros {} {
  global macro_masters macro_halo block_halo min_channel_width site_width
  set block [ord::get_db_block]
  set macros {}
  foreach master_name $macro_masters {
    set names {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name} {
        lappend names [$inst getName]
      }
    }
    lappend macros {*}[lsort -dictionary $names]
  }
  if {[llength $macros] != 3} {
    error "expected three top macros, found [llength $macros]: $macros"
  }
  set core_x [[$block getCoreArea] xMin]
  set die [$block getDieArea]
  set centre [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
  set top_edge [expr {[lindex $::spine_band 1] - $block_halo}]

  set orients {R0 MY MY}
  set first_master [[$block findInst [lindex $macros 0]] getMaster]
  set step [expr {(ceil([microns [$first_master getWidth]] / $site_width) + 2) * $site_width}]
  set x [expr {$centre - $step}]
  set positions [list $x [expr {$x + $step}]]
  set second_width [microns [[[$block findInst [lindex $macros 1]] getMaster] getWidth]]
  lappend positions [expr {$x + $step + $second_width + $min_channel_width + 2 * $macro_halo}]
  # The pair moves by whole sites within half a strap pitch, and the close
  # queue by up to eight sites more, to where an M5 track crosses each pin
  # edge's pins at least min_pin_track_depth in and the spine's M5 straps
  # stand furthest from the three pin edges (the west edge of the first
  # macro, the east edges of the two mirrored ones), on either side of them.
  set widths {}
  foreach name $macros {
    lappend widths [microns [[[$block findInst $name] getMaster] getWidth]]
  }
  set reach [expr {int(ceil($::pdn_strap_pitch / 2 / $site_width))}]
  set best {}
  for {set shift -$reach} {$shift <= $reach} {incr shift} {
    for {set extra 0} {$extra <= 8} {incr extra} {
      set moved {}
      foreach x $positions more [list 0 0 $extra] {
        lappend moved [expr {[microns $core_x] + (ceil(($x - [microns $core_x]) / $site_width) + $shift + $more) * $site_width}]
      }
      set west [lindex $moved 0]
      set east_pair [expr {[lindex $moved 1] + [lindex $widths 1]}]
      set east_close [expr {[lindex $moved 2] + [lindex $widths 2]}]
      if {[pin_track_depth $west 1] < $::min_pin_track_depth || [pin_track_depth $east_pair -1] < $::min_pin_track_depth
          || [pin_track_depth $east_close -1] < $::min_pin_track_depth} {
        continue
      }
      set room [expr {min([strap_clearance $west], [strap_clearance $east_pair], [strap_clearance $east_close])}]
      if {$best eq "" || $room > [lindex $best 0] + 1e-6} {
        set best [list $room $moved]
      }
    }
  }
  if {$best eq ""} {
    error "no place for the top macros puts an M5 track inside every pin edge"
  }
  lassign $best room positions
  puts [format "top macros from %.3f um, straps %.2f um or more from their pin edges" [lindex $positions 0] $room]
  if {[info exists ::register_file_site] && $::register_file_site eq "north_channel"} {
    place_channel_macros [lrange $macros 0 1]
    set macros [lrange $macros 2 end]
    set orients [lrange $orients 2 end]
    set positions [lrange $positions 2 end]
  }
  foreach name $macros orient $orients x $positions {
    set master [[$block findInst $name] getMaster]
    set y [macro_origin_below $master $top_edge]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# TOP PINS
# Every second track of the given layers along one edge, between two
# positions, leaving out reserved tracks. Sorted by position.
proc edge_slots {layers low high} {
  global reserved_layers reserved_every
  set slots {}
  foreach layer $layers {
    lassign [track_pattern $layer] origin step count
    for {set track 0} {$track < $count} {incr track 2} {
      if {$layer in $reserved_layers && $track % $reserved_every == 0} {
        continue
      }
      set position [expr {$origin + $track * $step}]
      if {$position >= $low && $position <= $high} {
        lappend slots [list $position $layer]
      }
    }
  }
  return [lsort -integer -index 0 $slots]
}

proc place_at_slot {port edge slot} {
  lassign $slot position layer
  set die [[ord::get_db_block] getDieArea]
  switch $edge {
    bottom { set location [list [microns $position] [microns [$die yMin]]] }
    top    { set location [list [microns $position] [microns [$die yMax]]] }
    left   { set location [list [microns [$die xMin]] [microns $position]] }
    right  { set location [list [microns [$die xMax]] [microns $position]] }
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

# A clock pin sits on one of its trunk layers, so that its trunk leaves the pin
# there. From slot k, the first such slot in the given direction (1 or -1), or
# with 0 the nearest one either way.
proc trunk_slot {slots k direction} {
  set steps [expr {$direction == 0 ? [list 0 -1 1] : [list $direction]}]
  for {set distance 0} {$distance < [llength $slots]} {incr distance} {
    foreach sign $steps {
      set j [expr {$k + $sign * $distance}]
      if {$j >= 0 && $j < [llength $slots] && [lindex $slots $j 1] in $::clock_pin_layers} {
        return $j
      }
    }
  }
  error "no pin slot on [join $::clock_pin_layers { or }] from slot $k"
}

proc place_top_pins {} {
  global spine_pin_layers edge_pin_layers west_groups east_groups north_groups
  global south_west_groups south_east_groups clock_port pin_corner_keepout
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set ports [signal_ports]
  set placed {}

  # West and east, in the spine band. Slots run north to south.
  lassign $::spine_band low high
  set slots [lreverse [edge_slots $spine_pin_layers [dbu [expr {$low + 1.0}]] [dbu [expr {$high - 1.0}]]]]
  set west [port_order [lsearch -all -inline -regexp $ports [join $west_groups |]] $west_groups]
  set east [port_order [lsearch -all -inline -regexp $ports [join $east_groups |]] $east_groups]
  set west_payload [lsearch -all -inline -regexp $west {^pld_}]
  set east_payload [lsearch -all -inline -regexp $east {^pld_}]
  set west_head [lsearch -all -inline -not -regexp $west {^pld_}]
  set east_head [lsearch -all -inline -not -regexp $east {^pld_}]
  if {[llength $west_payload] != [llength $east_payload]} {
    error "payload widths differ: [llength $west_payload] in, [llength $east_payload] out"
  }
  set offset [expr {max([llength $west_head], [llength $east_head]) + 4}]
  set used [expr {$offset + [llength $west_payload]}]
  if {$used > [llength $slots]} {
    error "the spine band has [llength $slots] pin slots on each side for $used pins"
  }
  set start [expr {([llength $slots] - $used) / 2}]
  foreach {side head payload} [list left $west_head $west_payload right $east_head $east_payload] {
    set k $start
    foreach port $head {
      if {$port in $::clock_ports} {
        set k [trunk_slot $slots $k 1]
      }
      place_at_slot $port $side [lindex $slots $k]
      incr k
    }
    set k [expr {$start + $offset}]
    foreach port $payload {
      place_at_slot $port $side [lindex $slots $k]
      incr k
    }
    lappend placed {*}$head {*}$payload
  }

  # North, centred on the die.
  set keepout [dbu $pin_corner_keepout]
  set slots [edge_slots $edge_pin_layers [expr {[$die xMin] + $keepout}] [expr {[$die xMax] - $keepout}]]
  set north [port_order [lsearch -all -inline -regexp $ports [join $north_groups |]] $north_groups]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle [lsearch -index 0 -integer -sorted -bisect $slots $centre]
  set k [expr {$middle - [llength $north] / 2}]
  if {$k < 0 || $k + [llength $north] > [llength $slots]} {
    error "the north edge has too few pin slots"
  }
  foreach port $north {
    place_at_slot $port top [lindex $slots $k]
    incr k
  }
  lappend placed {*}$north

  # South: the register port west of the clock, resets and scan east of it.
  set south_west [port_order [lsearch -all -inline -regexp $ports [join $south_west_groups |]] $south_west_groups]
  set south_east [port_order [lsearch -all -inline -regexp $ports [join $south_east_groups |]] $south_east_groups]
  set middle [trunk_slot $slots $middle 0]
  place_at_slot $clock_port bottom [lindex $slots $middle]
  set k [expr {$middle - 1}]
  foreach port [lreverse $south_west] {
    if {$port in $::clock_ports} {
      set k [trunk_slot $slots $k -1]
    }
    place_at_slot $port bottom [lindex $slots $k]
    incr k -1
  }
  set k [expr {$middle + 1}]
  foreach port $south_east {
    place_at_slot $port bottom [lindex $slots $k]
    incr k
  }
  if {$k >= [llength $slots]} {
    error "the south edge has too few pin slots"
  }
  lappend placed $clock_port {*}$south_west {*}$south_east

  set missing {}
  foreach port $ports {
    if {$port ni $placed} {
      lappend missing $port
    }
  }
  if {[llength $missing] > 0} {
    error "ports in no pin group: [lrange $missing 0 9]"
  }
}

# RESERVED TRACKS
# Whether a span across a reserved layer's tracks (dbu) touches one of its
# reserved tracks.
proc on_reserved_track {layer_name low high} {
  global reserved_every
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  lassign [track_pattern $layer_name] origin step
  set period [expr {$reserved_every * $step}]
  set half [expr {[$layer getWidth] / 2}]
  set first [expr {int(ceil(double($low - $half - $origin) / $period))}]
  return [expr {$origin + $first * $period - $half < $high}]
}

proc check_pins_off_reserved {} {
  global reserved_layers
  set faults {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] ni $reserved_layers} {
          continue
        }
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set span [list [$box yMin] [$box yMax]]
        } else {
          set span [list [$box xMin] [$box xMax]]
        }
        if {[on_reserved_track [$layer getName] {*}$span]} {
          lappend faults [$bterm getName]
        }
      }
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] pins on reserved tracks: [lrange $faults 0 9]"
  }
  puts "no pin on a reserved track"
}

# Every fifth track of the reserved layers, counted from the first track of
# the kit's pattern as read from the database, is blocked to the router over
# the whole die.
proc reserve_tracks {} {
  global reserved_layers reserved_every
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech [[ord::get_db] getTech]
  set total 0
  foreach layer_name $reserved_layers {
    set layer [$tech findLayer $layer_name]
    lassign [track_pattern $layer_name] origin step count
    set half [expr {[$layer getWidth] / 2}]
    for {set track 0} {$track < $count} {incr track $reserved_every} {
      set position [expr {$origin + $track * $step}]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        odb::dbObstruction_create $block $layer [$die xMin] [expr {$position - $half}] [$die xMax] [expr {$position + $half}]
      } else {
        odb::dbObstruction_create $block $layer [expr {$position - $half}] [$die yMin] [expr {$position + $half}] [$die yMax]
      }
      incr total
    }
  }
  puts "reserved $total tracks on $reserved_layers"
  return $total
}
