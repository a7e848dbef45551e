# SPARE CELLS
# A base that goes to the chip carries spare cells, so that a late logic fix
# changes metal and via masks only. The placement stage inserts them after
# the scan chains are stitched and after it clears dont_touch, so that no
# chain takes a spare flop and the clear frees no spare. The level's
# settings give the group places (spare_groups), the level's letter in the
# names (spare_level) and the reach that the groups must give.
#
# One group, the same at both levels, all RVT: two rows of cells, left to
# right. A cell with five or more signal pins (the flops, AOI22 and OAI22)
# keeps a free site either side and never ends a row, so its padding holds
# whatever the placer puts beside the group.
set spare_rows {
  {{tielo TIELOx1} {nand2 NAND2x1} {sdfh SDFHx1} {nand2 NAND2x1} {nand2 NAND2x1} {aoi22 AOI22x1}
   {xor2 XOR2x1} {inv INVx2} {tiehi TIEHIx1}}
  {{tielo TIELOx1} {nor2 NOR2x1} {sdfh SDFHx1} {nor2 NOR2x1} {nor2 NOR2x1} {oai22 OAI22x1}
   {buf BUFx4f} {hb4 HB4xp67} {hb2 HB2xp67} {inv INVx2} {tiehi TIEHIx1}}
}
set spare_master_suffix _ASAP7_75t_R
# The first TIELO ties every spare input of its group; the second TIELO and
# both TIEHI are free constants for a fix.
set spare_tie tielo_1

proc spare_master {cell} {
  set master [[ord::get_db] findMaster $cell$::spare_master_suffix]
  if {$master eq "NULL"} {
    error "no master $cell$::spare_master_suffix for the spare group"
  }
  return $master
}

proc signal_pin_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr count
    }
  }
  return $count
}

# The group's cells as {tag master row x_offset} in dbu from the group's
# left edge, and the group's width.
proc spare_group_layout {} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set site_width [$site getWidth]
  set cells {}
  set width 0
  set counts [dict create]
  set row 0
  foreach cells_of_row $::spare_rows {
    set x 0
    set last [expr {[llength $cells_of_row] - 1}]
    foreach item $cells_of_row index [lsearch -all $cells_of_row *] {
      lassign $item kind cell
      set master [spare_master $cell]
      set padded [expr {[signal_pin_count $master] >= 5}]
      if {$padded && ($index == 0 || $index == $last)} {
        error "a padded spare ends a row of the group: $cell"
      }
      if {$padded} {
        incr x $site_width
      }
      dict incr counts $kind
      lappend cells [list ${kind}_[dict get $counts $kind] $master $row $x]
      incr x [$master getWidth]
      if {$padded} {
        incr x $site_width
      }
    }
    set width [expr {max($width, $x)}]
    incr row
  }
  return [list $cells $width]
}

# Rows as {y_low x_low x_high orient} in dbu.
proc spare_row_spans {} {
  set spans {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend spans [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $spans
}

# Fixed instances and placement blockages that a group may not cover, as
# {x0 y0 x1 y1} in dbu.
proc spare_obstacles {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# The orientation of each of two stacked rows whose spans both hold
# [x0, x1] at lower edge y, or {} if there are no such rows.
proc spare_rows_at {spans_by_y row_height y x0 x1} {
  set orients {}
  foreach row_y [list $y [expr {$y + $row_height}]] {
    if {![dict exists $spans_by_y $row_y]} {
      return {}
    }
    set found {}
    foreach span [dict get $spans_by_y $row_y] {
      lassign $span low high orient
      if {$low <= $x0 && $x1 <= $high} {
        set found $orient
        break
      }
    }
    if {$found eq ""} {
      return {}
    }
    lappend orients $found
  }
  return $orients
}

# The legal place nearest (Manhattan) to a target centre for a group of a
# given width over two rows: {x0 y0 orient_low orient_high}.
proc spare_group_place {target_x target_y width obstacles spans_by_y row_height site_width max_shift} {
  set candidates {}
  set window [list [expr {$target_x - $max_shift - $width}] [expr {$target_y - $max_shift - 2 * $row_height}] \
                   [expr {$target_x + $max_shift + $width}] [expr {$target_y + $max_shift + 2 * $row_height}]]
  set near {}
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < [lindex $window 2] && $bx1 > [lindex $window 0] && $by0 < [lindex $window 3] && $by1 > [lindex $window 1]} {
      lappend near $box
    }
  }
  foreach y [dict keys $spans_by_y] {
    set dy [expr {abs($y + $row_height - $target_y)}]
    if {$dy > $max_shift} {
      continue
    }
    foreach span [dict get $spans_by_y $y] {
      lassign $span low high
      # Sites of this row nearest the target, within the shift.
      set first [expr {$low + (($target_x - $width / 2 - $max_shift - $low) / $site_width) * $site_width}]
      set first [expr {max($first, $low)}]
      for {set x $first} {$x + $width <= $high && $x <= $target_x - $width / 2 + $max_shift} {incr x $site_width} {
        set dx [expr {abs($x + $width / 2 - $target_x)}]
        if {$dx + $dy <= $max_shift} {
          lappend candidates [list [expr {$dx + $dy}] $x $y]
        }
      }
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y
    set x1 [expr {$x + $width}]
    set y1 [expr {$y + 2 * $row_height}]
    set orients [spare_rows_at $spans_by_y $row_height $y $x $x1]
    if {$orients eq ""} {
      continue
    }
    set clear 1
    foreach box $near {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $x1 && $bx1 > $x && $by0 < $y1 && $by1 > $y} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [list $x $y {*}$orients]
    }
  }
  return {}
}

# Each register of a clock, found from its port through buffers, inverters
# and clock gates.
proc spare_clock_sinks {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on clock port $port"
  }
  set sinks {}
  set queue [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

proc spare_centre {insts} {
  set xs 0.0
  set ys 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}

# INSERTION
# Every spare input is tied to the group's first TIELO and every output is
# left open. Spare flops hang on the ungated net of their clock port, so a
# fix that uses one leaves the tree's cells and sinks as they are: clk_core,
# and clk_reg for the second flop of each group within the reach of the
# register port's registers. Combinational spares, ties and the tie nets
# are dont_touch; spare flops are not, since the tree builder stops at a
# dont_touch sink, and are kept by name. Every spare is fixed.
proc insert_spares {} {
  global spare_groups spare_level spare_clock spare_reg_clock spare_reach spare_max_shift spare_tie stage_dir
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  lassign [spare_group_layout] cells width

  set spans_by_y [dict create]
  foreach span [spare_row_spans] {
    lassign $span y low high orient
    dict lappend spans_by_y $y [list $low $high $orient]
  }
  set obstacles [spare_obstacles]

  set core_net [[$block findBTerm $spare_clock] getNet]
  set reg_clock ""
  set reg_net NULL
  set reg_centre {}
  if {[info exists spare_reg_clock] && $spare_reg_clock ne ""} {
    set reg_clock $spare_reg_clock
    set reg_net [[$block findBTerm $reg_clock] getNet]
    set reg_centre [spare_centre [spare_clock_sinks $reg_clock]]
  }

  set report [open $stage_dir/spares.txt w]
  puts $report "# group, target centre, placed centre (um), shift (um), clock of the second flop"
  set total 0
  set area 0.0
  foreach {group tx ty} $spare_groups {
    set place [spare_group_place [dbu $tx] [dbu $ty] $width $obstacles $spans_by_y $row_height $site_width [dbu $spare_max_shift]]
    if {$place eq ""} {
      error "no room for spare group $group within $spare_max_shift um of $tx $ty"
    }
    lassign $place x0 y0 orient_low orient_high
    set members {}
    foreach cell $cells {
      lassign $cell tag master row offset
      set name spare_${spare_level}_${group}_$tag
      if {[$block findInst $name] ne "NULL"} {
        error "instance $name exists already"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [expr {[lindex [list $orient_low $orient_high] $row] eq "R0" ? "R0" : "MX"}]
      $inst setLocation [expr {$x0 + $offset}] [expr {$y0 + $row * $row_height}]
      $inst setPlacementStatus FIRM
      dict set members $tag $inst
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      incr total
    }
    lappend obstacles [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + 2 * $row_height}]]

    # Ties and clocks
    set tie_inst [dict get $members $spare_tie]
    set tie_net [odb::dbNet_create $block spare_${spare_level}_${group}_tie]
    [$tie_inst findITerm L] connect $tie_net
    set second_clock $spare_clock
    set centre [spare_centre [dict values $members]]
    if {$reg_net ne "NULL"} {
      set distance [expr {abs([lindex $centre 0] - [lindex $reg_centre 0]) + abs([lindex $centre 1] - [lindex $reg_centre 1])}]
      if {$distance <= [dbu $spare_reach]} {
        set second_clock $reg_clock
      }
    }
    dict for {tag inst} $members {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getName] eq "CLK"} {
          set net [expr {$tag eq "sdfh_2" && $second_clock eq $reg_clock ? $reg_net : $core_net}]
          $iterm connect $net
        } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      if {![string match sdfh_* $tag]} {
        $inst setDoNotTouch 1
      }
    }
    $tie_net setDoNotTouch 1
    puts $report [format "%-8s %8.2f %8.2f  %8.2f %8.2f  %5.2f  %s" $group $tx $ty \
      [microns [lindex $centre 0]] [microns [lindex $centre 1]] \
      [expr {abs([microns [lindex $centre 0]] - $tx) + abs([microns [lindex $centre 1]] - $ty)}] $second_clock]
  }
  set groups [expr {[llength $spare_groups] / 3}]
  set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  puts $report [format "spare groups %d, spare cells %d, spare area %.1f um2" $groups $total [expr {$area / $dbu_area}]]
  close $report
  puts [format "spare groups: %d, cells: %d, area %.1f um2" $groups $total [expr {$area / $dbu_area}]]
  return $total
}

# ROOM
# The function's cells give up area before the spares go in, so that the
# slice's utilization with spares stays near its target and without them
# never rests on them. Every cell whose outputs have at least
# spare_room_slack (ps) of setup slack takes the smallest size of its kind
# and threshold voltage that the flow may use, and the design rules are then
# repaired again. Port cells, the shift enable's tree, clock cells, flops,
# ties and hold cells keep their sizes.
proc smaller_masters {} {
  set kinds [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^([A-Za-z0-9]+?)x\w+_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind vt]} {
        dict lappend kinds "$kind $vt" $master
      }
    }
  }
  return $kinds
}

proc usable_master {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc pin_names {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

proc shift_enable_cells {} {
  set cells [dict create]
  set queue [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![dict exists $cells [$inst getName]]} {
        dict set cells [$inst getName] 1
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $cells
}

proc make_room_for_spares {} {
  global spare_room_slack
  if {![info exists spare_room_slack]} {
    return 0
  }
  set block [ord::get_db_block]
  set kinds [smaller_masters]
  set shift_enable [shift_enable_cells]
  set before [instance_area_um2 cell]
  estimate_parasitics -placement
  set changes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [dict exists $shift_enable [$inst getName]]} {
      continue
    }
    if {![regexp {^([A-Za-z0-9]+?)x\w+_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind vt]} {
      continue
    }
    if {[regexp {^(DFF|SDF|ICG|TIE|HB)} $kind]} {
      continue
    }
    set slack 1e9
    set outputs 0
    set port 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK"} {
        set port 1
      }
      if {[$iterm isOutputSignal]} {
        set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {![string is double -strict $value]} {
          set value 1e9
        }
        set slack [expr {min($slack, $value)}]
        incr outputs
      }
    }
    if {$port || $outputs == 0 || $slack < $spare_room_slack || $slack >= 1e9} {
      continue
    }
    set best $master
    set best_area [expr {[$master getWidth] * [$master getHeight]}]
    foreach other [dict get $kinds "$kind $vt"] {
      set area [expr {[$other getWidth] * [$other getHeight]}]
      if {$area < $best_area && [usable_master [$other getName]] && [pin_names $other] eq [pin_names $master]} {
        set best $other
        set best_area $area
      }
    }
    if {$best ne $master} {
      lappend changes $inst $best
    }
  }
  set kept [dict create]
  foreach {inst master} $changes {
    dict set kept [$inst getName] [list $inst [$inst getMaster]]
    $inst swapMaster $master
  }

  # A smaller cell can slow its neighbours' paths too: every downsized cell
  # on a path left under spare_room_keep (ps) takes its old size back, for a
  # few rounds.
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set restored 0
    dict for {name item} $kept {
      lassign $item inst original
      set worst 1e9
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set value [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]
        if {[string is double -strict $value]} {
          set worst [expr {min($worst, $value)}]
        }
      }
      if {$worst < $::spare_room_keep} {
        $inst swapMaster $original
        dict unset kept $name
        incr restored
      }
    }
    puts "room for spares, round $round: $restored cells take their size back"
    if {$restored == 0} {
      break
    }
  }
  set downsized [instance_area_um2 cell]
  estimate_parasitics -placement
  repair_design
  set after [instance_area_um2 cell]
  puts [format "room for spares: %d cells downsized, cell area %.1f -> %.1f um2, %.1f after design rules" \
    [dict size $kept] $before $downsized $after]
  puts "worst setup slack after downsizing: [worst_slack max] ps"
  return [expr {$before - $after}]
}

# SPARE CLOCKS AFTER THE TREE
# Where spare_clock_after_tree is set, the spare flops' clock pins come off
# their port nets before the tree is built, so that the tree is built for
# the function's registers alone. Each group's flops of one clock then get a
# clock buffer of their own at the group, driven from an ungated,
# uninverted net of that clock whose arrival, with the buffer and the wire
# to the group, comes nearest the registers' mean, weighed against the
# wire's length. Needs propagated clocks and parasitics.
proc detach_spare_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    set port {}
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        set port [$bterm getName]
      }
    }
    if {$port eq ""} {
      error "spare flop [$inst getName] is clocked from no port"
    }
    $iterm disconnect
    lappend detached $iterm $port
  }
  puts "spare flop clock pins detached: [expr {[llength $detached] / 2}]"
  return $detached
}

proc hang_spare_clocks {detached} {
  global spare_clock_buffer spare_clock_buffer_delay spare_clock_wire_delay spare_clock_distance_weight spare_clock_buffers_per_net
  global spare_clock_buffer_at_driver
  set block [ord::get_db_block]
  set sets [dict create]
  foreach {iterm port} $detached {
    if {![regexp {^spare_[a-z]+_(r[0-9]+c[0-9]+)_} [[$iterm getInst] getName] -> group]} {
      error "[[$iterm getInst] getName] is named as no spare group's"
    }
    dict lappend sets "$group $port" $iterm
  }
  set targets [dict create]
  set used [dict create]
  set count 0
  foreach key [lsort [dict keys $sets]] {
    lassign $key group port
    set pins [dict get $sets $key]
    if {![dict exists $targets $port]} {
      set latencies {}
      foreach pin [all_registers -clock_pins -clock $port] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
          lappend latencies $arrival
        }
      }
      dict set targets $port [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    }
    set target [dict get $targets $port]
    set x 0
    set y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] ok px py
      incr x $px
      incr y $py
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]

    # The spare flops' arrival is estimated as the driver's arrival, the
    # buffer's delay and the wire to the group; its distance from the
    # registers' mean, plus the wire's length weighed by
    # spare_clock_distance_weight (ps a micron), picks the net. Nets that
    # feed register files or blocks, and the spare buffers' own nets, are
    # left out, and a net takes spare_clock_buffers_per_net at most, so that
    # no net of the tree grows long.
    set best {}
    foreach item [clock_network $port] {
      lassign $item net inverted gated
      if {$inverted || $gated || [dict exists $used [$net getName]]
          && [dict get $used [$net getName]] >= $spare_clock_buffers_per_net} {
        continue
      }
      set driver ""
      set feeds_block 0
      foreach it [$net getITerms] {
        if {[$it isOutputSignal]} {
          set driver $it
        } elseif {[[[$it getInst] getMaster] isBlock]} {
          set feeds_block 1
        }
      }
      if {$driver eq "" || $feeds_block || [string match clock_buffer_spares_* [[$driver getInst] getName]]} {
        continue
      }
      set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      if {![string is double -strict $arrival]} {
        continue
      }
      lassign [$driver getAvgXY] ok dx dy
      set distance [microns [expr {abs($dx - $x) + abs($dy - $y)}]]
      set estimate [expr {$arrival + $spare_clock_buffer_delay + $spare_clock_wire_delay * $distance}]
      set cost [expr {abs($estimate - $target) + $spare_clock_distance_weight * $distance}]
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $net $cost $estimate $dx $dy]
      }
    }
    if {$best eq ""} {
      error "clock $port has no ungated buffer for the spares of $group"
    }
    dict incr used [[lindex $best 0] getName]
    puts [format "spare clock buffer %s: from %s, about %.1f ps" clock_buffer_spares_${group}_$port [[lindex $best 0] getName] [lindex $best 2]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $spare_clock_buffer] clock_buffer_spares_${group}_$port]
    set branch [odb::dbNet_create $block clock_spares_${group}_$port]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 0]
    [$buffer findITerm Y] connect $branch
    foreach iterm $pins {
      $iterm connect $branch
    }
    # Where spare_clock_buffer_at_driver is set, the buffer stands by the
    # tree net's driver and drives the wire to the group itself, so that the
    # net's own registers see one more pin and no long wire.
    if {[info exists spare_clock_buffer_at_driver] && $spare_clock_buffer_at_driver} {
      $buffer setLocation [lindex $best 3] [lindex $best 4]
    } else {
      $buffer setLocation $x $y
    }
    $buffer setPlacementStatus PLACED
    incr count
  }
  return $count
}

# REPEATERS ON FAR SPARE CLOCKS
# A spare buffer that stands by its tree net's driver drives the whole wire
# to its group. Once the tree is evened out, a group farther than distance
# (um) from its buffer gets a second buffer of the same kind halfway along
# that wire, which leaves the tree's own nets as they are. Halfway, the
# shorter wires make up for most of the second buffer's delay.
proc repeat_far_spare_clocks {distance} {
  global spare_clock_buffer
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clock_buffer_spares_* $name]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    set sinks [lsearch -all -inline -not -exact [$net getITerms] $output]
    set x 0
    set y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok px py
      incr x $px
      incr y $py
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    lassign [$output getAvgXY] ok bx by
    if {[microns [expr {abs($bx - $x) + abs($by - $y)}]] <= $distance} {
      continue
    }
    set suffix [string range $name [string length clock_buffer_spares_] end]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $spare_clock_buffer] clock_repeater_spares_$suffix]
    set branch [odb::dbNet_create $block clock_spares_far_$suffix]
    $branch setSigType CLOCK
    foreach iterm $sinks {
      $iterm connect $branch
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $branch
    $repeater setLocation [expr {($bx + $x) / 2}] [expr {($by + $y) / 2}]
    $repeater setPlacementStatus PLACED
    incr count
  }
  return $count
}

# SHIFT ENABLE AFTER THE GROUPS
# Cells that made way for the groups stretch the shift enable's tree, whose
# slews only a repair without the case analysis sees. Every other net is
# held for this repair, so that nothing else changes.
proc repair_shift_enable_tree {} {
  set block [ord::get_db_block]
  set tree [dict create [[[$block findBTerm scan_en] getNet] getName] 1]
  dict for {name flag} [shift_enable_cells] {
    set out [[$block findInst $name] findITerm Y]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
      dict set tree [[$out getNet] getName] 1
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $tree [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  foreach net $held {
    $net setDoNotTouch 0
  }
  puts "shift enable tree repaired: [dict size $tree] nets"
}
