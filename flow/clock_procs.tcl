# Nets of one clock's network, from its port through buffers, inverters and
# clock gates, as {net inverted gated} triples.
proc clock_network {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on clock port $port"
  }
  set queue [list [list [$bterm getNet] 0 0]]
  set found {}
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted gated
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    lappend found $item
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set next_inverted $inverted
        set next_gated 1
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set next_inverted $inverted
        set next_gated $gated
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set next_inverted [expr {!$inverted}]
        set next_gated $gated
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] $next_inverted $next_gated]
        }
      }
    }
  }
  return $found
}

# A leaf net drives a clock pin of a register, a macro or a block; the trunk
# is every other net of the network.
proc is_leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![regexp {^(BUF|HB|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc trunk_nets {port} {
  set trunk {}
  foreach item [clock_network $port] {
    set net [lindex $item 0]
    if {![is_leaf_net $net]} {
      lappend trunk $net
    }
  }
  return $trunk
}

# Every net from a clock's root to its last buffer level keeps to the trunk
# layers in the routers and repairs.
proc hold_trunk_layers {ports layers} {
  set names {}
  foreach port $ports {
    foreach net [trunk_nets $port] {
      lappend names [$net getName]
    }
  }
  hold_net_layers $layers $names
  puts "trunk nets held to $layers: [llength $names]"
}

# Register files, as opposed to hardened blocks, whose clock pins the tree
# builder would put on a macro tree of their own.
proc register_file_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ([info exists ::block_master] && [$master getName] eq $::block_master)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Each register file gets a buffer of its own beside its clock pins, since
# its two pins load a net with 50 fF. The buffer is driven from the ungated,
# uninverted net of its clock, near the pins, whose late arrival plus the
# buffer's own delay comes nearest the mean latency of the registers. Needs
# propagated clocks and parasitics.
proc hang_on_register_tree {detached buffer_master buffer_delay} {
  set block [ord::get_db_block]
  set pins [dict create]
  foreach {iterm port} $detached {
    dict lappend pins [[$iterm getInst] getName] $iterm
    set clock([[$iterm getInst] getName]) $port
  }
  set count 0
  foreach name [lsort [dict keys $pins]] {
    set latencies {}
    foreach pin [all_registers -clock_pins -clock $clock($name)] {
      lappend latencies [get_property $pin arrival_max_rise]
    }
    set target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - $buffer_delay}]

    set sx 0
    set sy 0
    foreach iterm [dict get $pins $name] {
      lassign [$iterm getAvgXY] ok x y
      incr sx $x
      incr sy $y
    }
    set x [expr {$sx / [llength [dict get $pins $name]]}]
    set y [expr {$sy / [llength [dict get $pins $name]]}]

    # Half a ps of lateness weighs as much as a micron of trunk wire.
    set best {}
    foreach item [clock_network $clock($name)] {
      lassign $item net inverted gated
      if {$inverted || $gated} {
        continue
      }
      foreach driver [$net getITerms] {
        # A spare group's clock buffer (release 2.1) feeds spares alone.
        if {![$driver isOutputSignal] || [string match clock_buffer_spares_* [[$driver getInst] getName]]} {
          continue
        }
        set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        lassign [$driver getAvgXY] ok dx dy
        set distance [microns [expr {abs($dx - $x) + abs($dy - $y)}]]
        set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
        if {$best eq "" || $cost < [lindex $best 1]} {
          set best [list $net $cost]
        }
      }
    }
    if {$best eq ""} {
      error "clock $clock($name) has no ungated buffer for $name"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "register_file_clock_buffer_$count"]
    set branch [odb::dbNet_create $block "register_file_clock_$count"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 0]
    [$buffer findITerm Y] connect $branch
    foreach iterm [dict get $pins $name] {
      $iterm connect $branch
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  return $count
}

# CLOCK FIGURES
# Clock arrival at a pin in one corner, midway between early and late.
proc clock_arrival {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  return [expr {($early + $late) / 2}]
}

# Latency and skew of each clock at its registers (clock gates left out) and
# at the clock pins of macros and blocks, one line a corner.
proc write_clock_figures {file clocks} {
  set handle [open $file w]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach clock $clocks {
      set groups [dict create registers {} macros {}]
      foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master]} {
          continue
        }
        set group [expr {[[[ord::get_db] findMaster $master] isBlock] ? "macros" : "registers"}]
        set arrival [clock_arrival $pin $scene $clock]
        if {$arrival ne ""} {
          dict lappend groups $group $arrival
        }
      }
      dict for {group arrivals} $groups {
        if {[llength $arrivals] == 0} {
          continue
        }
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $handle [format "%-3s %-9s %-10s %5d pins, latency %6.1f to %6.1f ps, mean %6.1f, skew %5.1f" \
          $scene $clock $group [llength $arrivals] $low $high $mean [expr {$high - $low}]]
      }
    }
  }
  close $handle
}

# BLOCK CLOCKS
# Clock tree path inside a block (ps), midway between the least and the
# greatest its timing model gives, at the model's input slew of 20 ps.
proc block_tree_latency {lib_file pin} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no pin $pin in $lib_file"
  }
  set text [string range $text $start end]
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $text -> values]} {
      error "no ${kind}_clock_tree_path of $pin in $lib_file"
    }
    set path($kind) [lindex [split $values ,] 3]
  }
  return [expr {($path(min) + $path(max)) / 2.0}]
}

# The tree builder meets a block's clock pin early enough for the greatest
# tree path of its model, so the block's registers come before the top's on
# the mean. Each block clock pin whose registers come earlier than the
# top's mean by over half a buffer gets buffers until they meet it. The
# allowance is what the top's tree gains on routed wires over placement
# estimates, which the block's model already holds.
proc balance_block_clocks {clock scene lib_file buffer_master buffer_delay allowance} {
  global block_master
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  set added 0
  for {set round 0} {$round < 10} {incr round} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match ICG* $master] || [[[ord::get_db] findMaster $master] isBlock]} {
        continue
      }
      set arrival [clock_arrival $pin $scene $clock]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $allowance}]
    set inserted 0
    foreach pin $pins {
      set inside [block_tree_latency $lib_file [lindex [split $pin /] end]]
      set gap [expr {$target - [clock_arrival [get_pins $pin] $scene $clock] - $inside}]
      if {$gap > $buffer_delay / 2.0} {
        insert_buffer -load_pins [get_pins $pin] -buffer_cell $buffer_master \
          -buffer_name block_clock_buffer -net_name block_clock
        incr inserted
      }
    }
    if {$inserted == 0} {
      break
    }
    incr added $inserted
    estimate_parasitics -placement
  }
  puts [format "block clock pins delayed by %d buffers, registers' mean %.1f ps at %s" $added $target $scene]
}

# Wire of a net on routing layers below the given routing level (microns).
proc wire_below {net level} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  set vias [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
  set total 0
  set previous {}
  set below 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $paths} {
      set previous {}
      set below [expr {[[$decoder getLayer] getRoutingLevel] < $level}]
    } elseif {$op in $points} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$below && $previous ne {}} {
        set total [expr {$total + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$op in $vias} {
      set below [expr {[[$decoder getLayer] getRoutingLevel] < $level}]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return [microns $total]
}

# Trunk nets with more wire below the trunk layers than the ways into their
# pins take, at half a micron a pin.
proc trunk_stubs {ports layers} {
  set tech [[ord::get_db] getTech]
  set level [[$tech findLayer [lindex [split $layers -] 0]] getRoutingLevel]
  set found {}
  set total 0.0
  foreach port $ports {
    foreach net [trunk_nets $port] {
      set below [wire_below $net $level]
      set total [expr {$total + $below}]
      if {$below > 0.5 * [llength [$net getITerms]]} {
        lappend found [$net getName]
      }
    }
  }
  puts [format "trunk wire below %s: %.1f um, %d nets over the pin allowance" [lindex [split $layers -] 0] $total [llength $found]]
  return $found
}

# Half-perimeter (um) of the box around the instances of some pins.
proc sink_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}
