# CLOCK GATE CLONES
# A gate is split into clones of at most SSS_GATE_SINKS registers within SSS_GATE_SPAN um, each
# at the centre of its registers, so that no gated net needs a tree of its own.
set block [ord::get_db_block]
set gate_master_name sg13g2_slgcp_1
set group_limit $::env(SSS_GATE_SINKS)
set span_limit [ord::microns_to_dbu $::env(SSS_GATE_SPAN)]

proc gate_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sink_location { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Halved along the longer side until both limits hold
proc split_group { sinks limit span } {
  if { [llength $sinks] == 1 } {
    return [list $sinks]
  }
  set points {}
  set x_values {}
  set y_values {}
  foreach iterm $sinks {
    lassign [sink_location $iterm] x y
    lappend points [list $iterm $x $y]
    lappend x_values $x
    lappend y_values $y
  }
  set x_sorted [lsort -integer $x_values]
  set y_sorted [lsort -integer $y_values]
  set width [expr { [lindex $x_sorted end] - [lindex $x_sorted 0] }]
  set height [expr { [lindex $y_sorted end] - [lindex $y_sorted 0] }]
  if { [llength $sinks] <= $limit && $width + $height <= $span } {
    return [list $sinks]
  }
  set axis [expr { $width >= $height ? 1 : 2 }]
  set points [lsort -integer -index $axis $points]

  # Whole groups first, so that no small remnant is left
  set groups [expr { ([llength $points] + $limit - 1) / $limit }]
  set first [expr { ($groups / 2) * $limit }]
  if { $groups == 1 } {
    set first [expr { [llength $points] / 2 }]
  }
  set lower {}
  set upper {}
  foreach point [lrange $points 0 [expr { $first - 1 }]] {
    lappend lower [lindex $point 0]
  }
  foreach point [lrange $points $first end] {
    lappend upper [lindex $point 0]
  }
  return [concat [split_group $lower $limit $span] [split_group $upper $limit $span]]
}

proc clone_gate { gate name group } {
  set clone [odb::dbInst_create [ord::get_db_block] [$gate getMaster] $name]
  foreach pin {CLK GATE SCE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set clone_net [odb::dbNet_create [ord::get_db_block] "${name}_gclk"]
  $clone_net setSigType CLOCK
  [$clone findITerm GCLK] connect $clone_net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $clone_net
  }
  move_to_centre $clone $group
  return $clone
}

proc move_to_centre { inst sinks } {
  set x_total 0
  set y_total 0
  foreach iterm $sinks {
    lassign [sink_location $iterm] x y
    incr x_total $x
    incr y_total $y
  }
  set count [llength $sinks]
  $inst setLocation [expr { $x_total / $count }] [expr { $y_total / $count }]
  $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $gate_master_name } {
    lappend gates $inst
  }
}

# A gate that clocks other gates (the tile's front end gate) is split last, so that its groups
# are made of the clones of the gates behind it.
proc drives_gates { gate master_name } {
  set net [[$gate findITerm GCLK] getNet]
  if { $net == "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] == $master_name && [$iterm isInputSignal] } {
      return 1
    }
  }
  return 0
}
set leaf_gates {}
set parent_gates {}
foreach gate [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $gates] {
  if { [drives_gates $gate $gate_master_name] } {
    lappend parent_gates $gate
  } else {
    lappend leaf_gates $gate
  }
}

# A spare group's gate is LOCKED beside its flop, and stays there.
set clones 0
foreach gate [concat $leaf_gates $parent_gates] {
  if { [$gate getPlacementStatus] eq "LOCKED" } {
    continue
  }
  set output [$gate findITerm GCLK]
  set gated_net [$output getNet]
  if { $gated_net == "NULL" } {
    continue
  }
  set sinks [gate_sinks $gated_net]
  if { [llength $sinks] == 0 } {
    continue
  }
  set groups [split_group $sinks $group_limit $span_limit]
  move_to_centre $gate [lindex $groups 0]

  set index 0
  foreach group [lrange $groups 1 end] {
    clone_gate $gate "[$gate getName]_clone[incr index]" $group
    incr clones
  }
}

utl::info FLW 40 "[llength $gates] clock gates ([llength $parent_gates] clocking gates), $clones clones added, at most $group_limit registers within $::env(SSS_GATE_SPAN) um a gate"

# ENABLE REPAIR
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

