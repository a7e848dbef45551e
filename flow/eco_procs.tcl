# FILLERS
# Fillers are taken out before an ECO legalizes its cells, and noted, so
# that those clear of every changed cell can stand again under their own
# names and places.
proc take_out_fillers {fill_cells} {
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  return $fillers
}

proc restore_fillers {fillers changed} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set rows {}
  foreach inst $changed {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [$db findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        lassign $span bx0 bx1
        if {$x < $bx1 && $x1 > $bx0} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  return $restored
}

# Cells that repairs may neither size nor remove
proc keep_untouched {insts flag} {
  foreach inst $insts {
    $inst setDoNotTouch $flag
  }
}

# PATCH
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the patch names an instance that the database lacks: $name"
  }
  return $inst
}

proc find_or_create_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc connect_pins {inst pins} {
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect [find_or_create_net $name]
  }
}

# Centre of the standing instances on the nets of an instance's pins.
proc neighbour_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
