source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco_procs.tcl
load_design {SS FF}
read_constraints_with_tree
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)

# FILLERS
set fillers [take_out_fillers $fill_cells]
puts "eco: [llength $fillers] fillers taken out"

# REMOVED CELLS
# Gates that drive nothing once the changed registers take their new cones.
set removed_nets {}
foreach name $eco_remove {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend removed_nets [$net getName]
    }
  }
  odb::dbInst_destroy $inst
}
puts "eco: [llength $eco_remove] cells removed"

# ADDED CELLS
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  connect_pins $inst $pins
  lappend added $inst
}
puts "eco: [llength $added] cells added"

# NEW REGISTERS
# Each becomes the scan flop of its size. It takes the clock leaf and scan
# enable of the nearest register of its clock, and goes into that register's
# chain just ahead of it.
set new_registers {}
foreach register $eco_registers {
  lassign $register name master_name pins peers
  regexp {^DFFHQNx(\d+)_ASAP7_75t_(R|L|SL)$} $master_name -> size vt
  set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "no scan flop for $name ($master_name)"
  }
  set inst [odb::dbInst_create $block $master $name]
  connect_pins $inst $pins
  lappend added $inst
  lappend new_registers [list $inst $peers]
}

# CHANGED CONNECTIONS
set reconnected {}
foreach item $eco_connect {
  lassign $item name pin net_name
  set iterm [[find_inst $name] findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    lappend removed_nets [$old_net getName]
  }
  $iterm disconnect
  $iterm connect [find_or_create_net $net_name]
  lappend reconnected $iterm
}
puts "eco: [llength $reconnected] pins reconnected"

# PLACEMENT
# Standing cells are locked, so that placement moves only the new ones.
# Each new cell starts at the centre of what it connects to, with three
# rounds for cells that connect mostly to other new cells.
set is_added {}
foreach inst $added {
  dict set is_added [$inst getName] 1
}
set standing {}
foreach inst [$block getInsts] {
  if {![dict exists $is_added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend standing $inst
  }
}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $added {
    set centre [neighbour_centre $inst]
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "[$inst getName] has no placed neighbour"
  }
}

# Clock, scan enable and chain of each new register, from the nearest
# register of its clock
foreach item $new_registers {
  lassign $item inst peers
  lassign [$inst getLocation] x y
  set nearest ""
  set best 0
  foreach peer_name $peers {
    set peer [$block findInst $peer_name]
    if {$peer eq "NULL"} {
      continue
    }
    lassign [$peer getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $peer
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no register of the clock of [$inst getName] stands in the layout"
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  set chain_net [[$nearest findITerm SI] getNet]
  [$inst findITerm SI] connect $chain_net
  [$nearest findITerm SI] disconnect
  [$nearest findITerm SI] connect [[$inst findITerm QN] getNet]
  lappend reconnected [$nearest findITerm SI]
  lappend removed_nets [$chain_net getName]
  puts "eco: [$inst getName] on the clock leaf [[[$inst findITerm CLK] getNet] getName], ahead of [$nearest getName] in its chain"
}

# The new cells form trees whose centres fall together, so the placer
# spreads them over the free sites around, to the flow's density, before
# legalization.
global_connect
apply_padding
global_placement -incremental -density $place_density
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}

# Fillers clear of every new cell stand again.
set restored [restore_fillers $fillers $added]
puts "eco: [expr {[llength $fillers] - $restored}] fillers under new cells left out"
global_connect
check_placement -verbose
check_supplies

# Nets left with no pin go with their wires.
set emptied 0
foreach name [lsort -unique $removed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco: $emptied nets left with no pin removed"

# Nets whose pins changed, for the router
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
foreach iterm $reconnected {
  lappend touched [[$iterm getNet] getName]
}
foreach name $removed_nets {
  if {[$block findNet $name] ne "NULL"} {
    lappend touched $name
  }
}
set touched [lsort -unique $touched]
set handle [open $stage_dir/touched_nets.txt w]
puts $handle [join $touched \n]
close $handle
puts "eco: [llength $touched] nets touched"
set handle [open $stage_dir/added_cells.txt w]
foreach inst $added {
  puts $handle [$inst getName]
}
close $handle

save_stage edit
