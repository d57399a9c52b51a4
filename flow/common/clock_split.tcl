# CLOCK DRIVER SPLIT
# New clock nets end in _clk, because the SPEF reader takes the nodes of a net named like an
# instance for that instance's pins (STA-1652).
proc clock_driver_loads { output } {
  set loads {}
  if { [$output getNet] == "NULL" } {
    return $loads
  }
  foreach iterm [[$output getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  return $loads
}

proc split_clock_driver { block inst output suffix } {
  set loads [clock_driver_loads $output]
  set x_sorted [lsort -integer -index 1 $loads]
  set y_sorted [lsort -integer -index 2 $loads]
  set width [expr { [lindex $x_sorted end 1] - [lindex $x_sorted 0 1] }]
  set height [expr { [lindex $y_sorted end 2] - [lindex $y_sorted 0 2] }]
  set sorted [expr { $width >= $height ? $x_sorted : $y_sorted }]
  set moved [lrange $sorted [expr { [llength $sorted] / 2 }] end]

  # The tree stage and the post-route ECO both name twins by pass (twin1, twin2, ...), so a driver
  # that both split would get a name that is taken, and odb then returns no instance (run T7's
  # ECO stopped on it): a number is added until the name and its net are free.
  set name "[$inst getName]_$suffix"
  set index 1
  while { [$block findInst $name] != "NULL" || [$block findNet "${name}_clk"] != "NULL" } {
    set name "[$inst getName]_${suffix}_[incr index]"
  }
  set twin [odb::dbInst_create $block [$inst getMaster] $name]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$twin findITerm [[$output getMTerm] getName]] connect $net

  set x_total 0
  set y_total 0
  foreach load $moved {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $net
    incr x_total $x
    incr y_total $y
  }
  $twin setLocation [expr { $x_total / [llength $moved] }] [expr { $y_total / [llength $moved] }]
  $twin setPlacementStatus PLACED
  return $twin
}

# Every driver for which select returns an output is split, pass after pass until a pass splits
# none. The tree stage and the ECOs name their twins by tag and pass.
proc split_clock_drivers { select tag passes } {
  set block [ord::get_db_block]
  set split 0
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set split_before $split
    foreach inst [$block getInsts] {
      set output [$select $inst $pass]
      if { $output ne "" } {
        split_clock_driver $block $inst $output $tag$pass
        incr split
      }
    }
    if { $split == $split_before } {
      break
    }
  }
  return $split
}

# CLOCK PADS
proc insert_clock_pad { block master name sinks x y } {
  set feed [[lindex $sinks 0] getNet]
  set pad [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$pad findITerm A] connect $feed
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  [$pad findITerm X] connect $net
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  return $net
}

# Clock buffer removal
proc remove_clock_buffer { inst input_net output_net } {
  foreach iterm [$output_net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
