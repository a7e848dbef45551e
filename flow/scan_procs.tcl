# FLOPS
proc is_plain_flop {master_name} {
  return [regexp {^DFFHQNx\d+_ASAP7_75t_(R|L|SL)$} $master_name]
}

proc is_scan_flop {master_name} {
  return [regexp {^SDFHx\d+_ASAP7_75t_(R|L|SL)$} $master_name]
}

proc iterm_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Follows a clock net back through clock gates, buffers and inverters to the
# port that drives it.
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return unknown
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [iterm_net $inst CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [iterm_net $inst A]
    } else {
      return unknown
    }
  }
  return unknown
}

# A synchronizer's first stage takes its data from another clock or straight
# from an input port.
proc is_sync_first_stage {inst domain} {
  set net [iterm_net $inst D]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return [from_other_clock $inst $domain]
}

proc from_other_clock {inst domain} {
  set net [iterm_net $inst D]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[is_plain_flop $master] || [is_scan_flop $master] || [string match DFFASR* $master]} {
      if {[clock_root [iterm_net $driver CLK]] ne $domain} {
        return 1
      }
    }
  }
  return 0
}

# SWAP
# SDFH has the pins of DFFHQN and SE and SI besides, so the instance is made
# again under its own name and its nets are joined once more.
proc swap_to_scan {inst scan_enable} {
  set block [ord::get_db_block]
  regexp {^DFFHQNx(\d+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt
  set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "no scan flop SDFHx${size}_ASAP7_75t_$vt for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  return $scan_inst
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAINS
# Chains per clock: enough for max_length flops each, in the order of the
# clocks given, and ports to spare go to the first clock. The constraints
# number the chain ports in the same way.
proc allocate_chains {counts ports max_length} {
  set chains {}
  set used 0
  foreach {domain count} $counts {
    set needed [expr {int(ceil(double($count) / $max_length))}]
    dict set chains $domain $needed
    incr used $needed
  }
  if {$used > $ports} {
    error "the flops need $used chains of at most $max_length, and the design has $ports free scan ports"
  }
  dict incr chains [lindex $counts 0] [expr {$ports - $used}]
  return $chains
}

# Scan ports that the RTL leaves free: scan_in bits that drive nothing. At the
# top, the bits that feed the slices are taken already.
proc free_scan_ports {} {
  set block [ord::get_db_block]
  set free {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend free $index
    }
  }
  return $free
}

# Orders one clock's flops into chains: vertical stripes of equal count, each
# run up its west half and down its east half in bands, so that every chain
# starts and ends near the south edge where the scan ports are.
proc order_chains {flops chain_count band} {
  set placed {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set per_chain [expr {int(ceil(double([llength $placed]) / $chain_count))}]
  set chains {}
  for {set c 0} {$c < $chain_count} {incr c} {
    set stripe [lrange $placed [expr {$c * $per_chain}] [expr {($c + 1) * $per_chain - 1}]]
    if {[llength $stripe] == 0} {
      continue
    }
    set half [expr {[llength $stripe] / 2}]
    set west [lrange $stripe 0 [expr {$half - 1}]]
    set east [lrange $stripe $half end]
    set order {}
    foreach {part direction} [list $west increasing $east decreasing] {
      set rows [dict create]
      foreach item $part {
        dict lappend rows [expr {[lindex $item 2] / $band}] $item
      }
      set keys [lsort -integer [dict keys $rows]]
      if {$direction eq "decreasing"} {
        set keys [lreverse $keys]
      }
      set flip 0
      foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {$flip} {
          set row [lreverse $row]
        }
        set flip [expr {!$flip}]
        foreach item $row {
          lappend order [lindex $item 0]
        }
      }
    }
    lappend chains $order
  }
  return $chains
}

# A synchronizer's second stage follows its own first stage on the chain, so
# that no other flop samples the first stage's output in shift mode.
proc pair_synchronizer_stages {chains} {
  set flops [dict create]
  foreach chain $chains {
    foreach inst $chain {
      dict set flops [$inst getName] $inst
    }
  }
  foreach name [dict keys $flops] {
    if {![regexp {^(.*)first_stage} $name -> prefix]} {
      continue
    }
    set seconds {}
    dict for {other inst} $flops {
      if {$other ne $name && [string first $prefix $other] == 0 && ![string match *first_stage* $other]} {
        lappend seconds $inst
      }
    }
    if {[llength $seconds] != 1} {
      error "synchronizer ${prefix}: [llength $seconds] second stages on the chains of its clock"
    }
    set second [lindex $seconds 0]
    set first [dict get $flops $name]
    set moved {}
    foreach chain $chains {
      set k [lsearch -exact $chain $second]
      if {$k >= 0} {
        set chain [lreplace $chain $k $k]
      }
      set k [lsearch -exact $chain $first]
      if {$k >= 0} {
        set chain [linsert $chain [expr {$k + 1}] $second]
      }
      lappend moved $chain
    }
    set chains $moved
  }
  return $chains
}

# A chain must not end on a synchronizer's first stage. If it does, the last
# flop that is neither a first stage nor the second stage behind one moves to
# the end, so no pair is split.
proc clear_chain_end {order domain} {
  set last [lindex $order end]
  if {![is_sync_first_stage $last $domain] && ![string match *first_stage* [$last getName]]} {
    return $order
  }
  # A flop fed straight from an input port may end it when no other can, as
  # in a chain of the payload's first stage.
  foreach strict {1 0} {
    for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
      set inst [lindex $order $k]
      if {[string match *first_stage* [$inst getName]] || [from_other_clock $inst $domain]} {
        continue
      }
      if {$strict && [is_sync_first_stage $inst $domain]} {
        continue
      }
      if {$k > 0 && [string match *first_stage* [[lindex $order [expr {$k - 1}]] getName]]} {
        continue
      }
      return [concat [lreplace $order $k $k] [list $inst]]
    }
  }
  error "no flop of the chain may end it"
}

# Joins a chain: scan_in to the first SI, each QN to the next SI, and the last
# QN to scan_out, whose tie cell from the RTL goes. The port buffer comes with
# the others at placement.
proc stitch_chain {order index} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [iterm_net $inst QN]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  set bterm [$block findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL"} {
    error "no port scan_out\[$index\]"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        } elseif {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $previous
}

# SCAN ENABLE TREE
# Splits pins by the longer side of their bounding box until each group has
# at most max_loads.
proc cluster_pins {pins max_loads} {
  if {[llength $pins] <= $max_loads} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach item $pins {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $index $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster_pins [lrange $sorted 0 [expr {$half - 1}]] $max_loads] \
                 [cluster_pins [lrange $sorted $half end] $max_loads]]
}

# Buffers a port's loads level by level, in clusters by place. The buffers and
# nets are marked dont_touch once built, because scan_en is held constant in
# functional mode and repair would else take them out.
proc buffer_tree {port max_loads buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set created {}
  set level 0
  while {1} {
    set net [port_net $port]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [inst_centre [$iterm getInst]] x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $max_loads} {
      break
    }
    incr level
    set group 0
    foreach cluster [cluster_pins $loads $max_loads] {
      set buffer [odb::dbInst_create $block $master "${port}_buffer_${level}_$group"]
      set branch [odb::dbNet_create $block "${port}_tree_${level}_$group"]
      set sx 0
      set sy 0
      foreach item $cluster {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $branch
        incr sx [lindex $item 1]
        incr sy [lindex $item 2]
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr {$sx / [llength $cluster]}] [expr {$sy / [llength $cluster]}]
      $buffer setPlacementStatus PLACED
      lappend created $buffer $branch
      incr group
    }
    puts "$port tree level $level: $group buffers"
  }
  foreach object $created {
    $object setDoNotTouch 1
  }
}
