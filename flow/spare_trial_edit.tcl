source [file join [file dirname [info script]] common.tcl]
load_design {SS FF}
read_constraints_with_tree
read_spef $::env(SPEF_FILE)
set block [ord::get_db_block]

# SPARE GROUP
set prefix spare_s_$::env(SPARE_GROUP)
set cells {}
foreach tag {nand2_1 inv_1 tiehi_1 tielo_1} {
  set inst [$block findInst ${prefix}_$tag]
  if {$inst eq "NULL"} {
    error "the layout has no spare ${prefix}_$tag"
  }
  dict set cells $tag $inst
}
set tie_net [$block findNet ${prefix}_tie]
set xs {}
set ys {}
foreach inst [dict values $cells] {
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set group_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set group_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

# REGISTER INPUT
# The data input of a register near the group, on a net of one driver and
# that one load, with at least trial_least_slack (ps) of setup slack. The
# one whose driver and register lie nearest the group is taken, so that the
# detour through the group stays short.
set trial_least_slack 200.0
set trial_reach [dbu 20.0]
set best {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* $name]} {
    continue
  }
  set data [$inst findITerm D]
  set net [$data getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 2} {
    continue
  }
  set driver [lindex [lsearch -all -inline -not $iterms $data] 0]
  if {![$driver isOutputSignal]} {
    continue
  }
  set distance 0
  foreach iterm [list $data $driver] {
    lassign [$iterm getAvgXY] ok x y
    incr distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
  }
  if {$distance > 2 * $trial_reach || ($best ne {} && $distance >= [lindex $best 0])} {
    continue
  }
  set slack [get_property [get_pins $name/D] slack_max]
  if {![string is double -strict $slack] || $slack < $trial_least_slack} {
    continue
  }
  set best [list $distance $inst $data $driver $net]
}
if {$best eq {}} {
  error "no register input near $prefix with $trial_least_slack ps of setup slack"
}
lassign $best distance register data driver net
set register_name [$register getName]
set slack [get_property [get_pins $register_name/D] slack_max]

# EDIT
# The register's input becomes NAND2(n, 1) through the inverter, which is n
# again. The used spare inputs leave the group's tie net. The spares and the
# tie net are dont_touch, which also bars a change of connection, so they
# are freed for the edit and kept again after it.
set nand [dict get $cells nand2_1]
set inverter [dict get $cells inv_1]
set kept [list $nand $inverter [dict get $cells tiehi_1] $tie_net]
foreach object $kept {
  $object setDoNotTouch 0
}
set high_net [odb::dbNet_create $block ${prefix}_high]
set nand_net [odb::dbNet_create $block ${prefix}_nand]
set and_net [odb::dbNet_create $block ${prefix}_and]
foreach {inst pin target} [list $nand A $net $nand B $high_net $inverter A $nand_net] {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne $tie_net} {
    error "[$inst getName]/$pin is not on the tie net ${prefix}_tie"
  }
  $iterm disconnect
  $iterm connect $target
}
[[dict get $cells tiehi_1] findITerm H] connect $high_net
[$nand findITerm Y] connect $nand_net
[$inverter findITerm Y] connect $and_net
$data disconnect
$data connect $and_net
foreach object $kept {
  $object setDoNotTouch 1
}

# RESULTS
set touched [list [$net getName] [$tie_net getName] [$high_net getName] [$nand_net getName] [$and_net getName]]
set handle [open $stage_dir/touched_nets.txt w]
puts $handle [join $touched \n]
close $handle
set handle [open $stage_dir/endpoint.txt w]
puts $handle $register_name/D
close $handle
set handle [open $stage_dir/edit.txt w]
report_line $handle "spare group" $prefix
report_line $handle "register" $register_name
report_line $handle "net into its data input" [$net getName]
report_line $handle "driver" "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
report_line $handle "driver and register from the group (um)" [format "%.2f" [microns $distance]]
report_line $handle "setup slack before the edit (ps)" [format "%.1f" $slack]
report_line $handle "nets touched" [join $touched " "]
close $handle
puts "trial: [$net getName] into $register_name/D now passes ${prefix}_nand2_1 and ${prefix}_inv_1"
save_stage edit
