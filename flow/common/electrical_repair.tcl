# SETTINGS
set ::electrical_strengths {1 2 4 8 16}
# Sizing margin over the present value
set ::electrical_factor 1.4
# Buffer numbering across calls
if { ![info exists ::electrical_buffers] } {
  set ::electrical_buffers 0
}

# VIOLATORS FROM THE EXTRACTION
# repair_design judges each net on its placement estimate (EST-0027), which reads long routed nets
# short, so the violators are read from sta's report on the extraction. The report must come
# ahead of sta's violation counts, whose fanout check stopped the session with signal 11 when
# called first.
proc electrical_violations { } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits -digits 4
  set text [sta::redirect_string_end]
  set check ""
  set violations {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if { $line eq "max slew" } {
      set check slew
      continue
    }
    if { $line eq "max capacitance" } {
      set check capacitance
      continue
    }
    if { $line eq "max fanout" } {
      set check fanout
      continue
    }
    if { ![string match *VIOLATED* $line] } {
      continue
    }
    # The fanout check prints no slack.
    if { $check eq "" || ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(?:([-0-9.]+)\s*)?\(VIOLATED\)$} $line -> pin limit value slack]
         || ($check ne "fanout" && $slack eq "") } {
      error "electrical_repair: cannot read the report line '$line'"
    }
    lappend violations [list $check $pin $limit $value]
  }
  set expected [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                         + [sta::max_fanout_violation_count] }]
  if { $expected > 0 && [llength $violations] == 0 } {
    error "electrical_repair: sta counts $expected violations and the report lists none"
  }
  return $violations
}

proc electrical_dont_use { cell } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $cell] } {
      return 1
    }
  }
  return 0
}

# Next drive up that covers the factor
proc electrical_larger_master { cell factor } {
  if { ![regexp {^(.*)_([0-9]+)$} $cell -> base strength] } {
    return ""
  }
  foreach candidate $::electrical_strengths {
    if { $candidate <= $strength || $candidate < $strength * $factor } {
      continue
    }
    set master [[ord::get_db] findMaster ${base}_$candidate]
    if { $master ne "NULL" && ![electrical_dont_use ${base}_$candidate] } {
      return $master
    }
  }
  return ""
}

# Clock nets belong to the clock split, and dont_touch nets (the s_axis_tready path) stay as
# they are.
proc electrical_skip_net { db_net } {
  return [expr { [$db_net isDoNotTouch] || [$db_net getSigType] eq "CLOCK" }]
}

# REPAIR PASS
proc electrical_repair_pass { block pass } {
  # Worst ratio to the limit per net
  set ratio [dict create]
  set nets [dict create]
  set fanout_nets [dict create]
  foreach violation [electrical_violations] {
    lassign $violation check pin_name limit value
    if { $limit <= 0 } {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if { $pin ne "" } {
      set net [get_nets -quiet -of_objects $pin]
    } elseif { [get_ports -quiet $pin_name] ne "" } {
      # A port's net carries the port's name.
      set net [get_nets -quiet $pin_name]
    } else {
      error "electrical_repair: the report names $pin_name, which is neither pin nor port"
    }
    if { $net eq "" } {
      continue
    }
    set net_name [get_full_name $net]
    dict set nets $net_name $net
    if { $check eq "fanout" } {
      dict set fanout_nets $net_name 1
    }
    set value_ratio [expr { double($value) / $limit }]
    if { ![dict exists $ratio $net_name] || [dict get $ratio $net_name] < $value_ratio } {
      dict set ratio $net_name $value_ratio
    }
  }

  set sized 0
  set buffered 0
  set skipped 0
  dict for {net_name value_ratio} $ratio {
    # The database net is found through sta, since the two spell escaped names differently.
    set net [dict get $nets $net_name]
    set db_net [sta::sta_to_db_net $net]
    if { $db_net eq "NULL" } {
      error "electrical_repair: net $net_name has no database net"
    }
    if { [electrical_skip_net $db_net] } {
      utl::info FLW 84 "electrical pass $pass: $net_name left as it is, a clock or dont_touch net ([format %.2f $value_ratio] of the limit)"
      incr skipped
      continue
    }
    set factor [expr { $value_ratio * $::electrical_factor }]
    set driver ""
    foreach iterm [$db_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { [dict exists $fanout_nets $net_name] } {
      set buffer [electrical_split_loads $net $driver]
      utl::info FLW 85 "electrical pass $pass: $buffer takes the far half of the loads of $net_name (fanout [format %.2f $value_ratio] of the limit)"
      incr buffered
      continue
    }
    set master ""
    if { $driver ne "" } {
      set inst [$driver getInst]
      if { ![[$inst getMaster] isBlock] } {
        set master [electrical_larger_master [[$inst getMaster] getName] $factor]
      }
    }
    if { $master ne "" } {
      utl::info FLW 81 "electrical pass $pass: [$inst getName] [[$inst getMaster] getName] to [$master getName] ([format %.2f $value_ratio] of the limit on $net_name)"
      $inst swapMaster $master
      incr sized
    } else {
      # Slow-corner capacitance limits are 1.2 pF for sg13g2_buf_4, 2.4 pF for sg13g2_buf_8 and
      # 4.8 pF for sg13g2_buf_16.
      set buffer [expr { $factor > 4.0 ? "sg13g2_buf_16" : ($factor > 2.0 ? "sg13g2_buf_8" : "sg13g2_buf_4") }]
      utl::info FLW 82 "electrical pass $pass: $buffer on $net_name ([format %.2f $value_ratio] of the limit)"
      set number [incr ::electrical_buffers]
      insert_buffer -buffer_cell $buffer -net $net \
        -buffer_name electrical_$number -net_name electrical_${number}_net
      incr buffered
    }
  }
  utl::info FLW 83 "electrical pass $pass: [dict size $ratio] nets over a limit, $sized drivers sized up, $buffered buffers added, $skipped clock or dont_touch nets left"
  return [expr { $sized + $buffered }]
}

# FANOUT SPLIT
# The far half of the loads moves behind a new buffer, because a larger drive does not lower a
# fanout. The loads come from sta, since insert_buffer takes sta pins.
proc electrical_split_loads { net driver } {
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if { [get_property $pin direction] eq "input" } {
      lappend loads [list $pin [sta::sta_to_db_pin $pin]]
    }
  }
  set origin [expr { $driver ne "" ? $driver : [lindex $loads 0 1] }]
  lassign [$origin getAvgXY] found x0 y0
  set distances {}
  foreach load $loads {
    lassign [[lindex $load 1] getAvgXY] found x y
    lappend distances [list [expr { abs($x - $x0) + abs($y - $y0) }] [lindex $load 0]]
  }
  set pins {}
  foreach entry [lrange [lsort -integer -index 0 $distances] [expr { [llength $distances] / 2 }] end] {
    lappend pins [lindex $entry 1]
  }
  set number [incr ::electrical_buffers]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $pins \
    -buffer_name electrical_$number -net_name electrical_${number}_net
  return electrical_$number
}

# ENTRY
# Up to three passes, since a buffer or a larger drive loads the net before it.
proc repair_extracted_electrical { } {
  set block [ord::get_db_block]
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    if { [electrical_repair_pass $block $pass] == 0 } {
      break
    }
  }
}
