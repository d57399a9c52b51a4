# SETTINGS
set gate_master_name sg13g2_slgcp_1
if { ![info exists gate_hold_margin] } {
  set gate_hold_margin $::env(SSS_HOLD_MARGIN)
}
set hold_margin $gate_hold_margin

# Delay cells, longest first, and the setup slack that each needs
set delay_cells {
  sg13g2_dlygate4sd3_1 0.9
  sg13g2_dlygate4sd2_1 0.55
  sg13g2_dlygate4sd1_1 0.45
}

proc gate_enable_pins { master_name } {
  set pins {}
  foreach inst [get_cells -hierarchical * -filter "ref_name == $master_name"] {
    lappend pins [get_pins -of_objects $inst -filter "lib_pin_name == GATE"]
  }
  return $pins
}

# Input on the shortest path with the most setup slack
proc delay_point { pin } {
  set path [find_timing_paths -path_delay min -to $pin]
  set best ""
  set best_slack -1e30
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if { [get_property $point_pin is_port] || [get_property $point_pin direction] != "input" } {
      continue
    }
    set slack [get_property $point_pin slack_max]
    if { $slack ne "" && $slack > $best_slack } {
      set best $point_pin
      set best_slack $slack
    }
  }
  return [list $best $best_slack]
}

# Parasitics source, none to keep an extraction
if { ![info exists gate_hold_parasitics] } {
  set gate_hold_parasitics -placement
}
proc gate_hold_estimate { source } {
  if { $source ne "none" } {
    estimate_parasitics $source
  }
}

# Enable driver size-up
proc size_up_driver { pin } {
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    if { [dict exists $::sized_this_round [get_full_name $inst]] } {
      return 2
    }
    dict set ::sized_this_round [get_full_name $inst] 1
    set cell [get_property $inst ref_name]
    if { ![regexp {^(.*)_([124])$} $cell -> base strength] } {
      return 0
    }
    set bigger [[ord::get_db] findMaster ${base}_[expr { 2 * $strength }]]
    if { $bigger == "NULL" } {
      return 0
    }
    [[ord::get_db_block] findInst [get_full_name $inst]] swapMaster $bigger
    return 1
  }
  return 0
}

# DELAY CELLS ON THE ENABLES
# The resizer's hold repair misses some clock gate enables, and a gate sits a stage ahead of its
# registers, so enables fed from a port miss hold at the fast corner.
set inserted 0
set resized 0
for { set round 1 } { $round <= 8 } { incr round } {
  gate_hold_estimate $gate_hold_parasitics
  set points [dict create]
  set resized_before $resized
  set ::sized_this_round [dict create]
  foreach pin [gate_enable_pins $gate_master_name] {
    set hold [get_property $pin slack_min]
    if { $hold eq "" || $hold >= $hold_margin } {
      continue
    }
    lassign [delay_point $pin] point slack
    set chosen ""
    foreach { cell cost } $delay_cells {
      if { $point ne "" && $slack >= $cost } {
        set chosen $cell
        break
      }
    }
    if { $chosen eq "" } {
      # A weak driver of the enable net eats the setup slack, so it is sized up
      # and the pin is tried again in the next round.
      set sized [size_up_driver $pin]
      if { $sized == 1 } {
        incr resized
      } elseif { $sized == 0 } {
        utl::warn FLW 51 "[get_full_name $pin] hold [format %.3f $hold] ns: no input on its path with setup slack for a delay cell"
      }
      continue
    }
    dict set points [get_full_name $point] $chosen
  }
  if { [dict size $points] == 0 && $resized == $resized_before } {
    break
  }
  if { $resized != $resized_before } {
    gate_hold_estimate $gate_hold_parasitics
  }
  dict for { point cell } $points {
    set net [get_full_name [get_nets -of_objects [get_pins $point]]]
    insert_buffer -buffer_cell $cell -net $net -load_pins [list $point] \
      -buffer_name gate_hold -net_name gate_hold_net
    incr inserted
  }
  detailed_placement
}

utl::info FLW 50 "$inserted delay cells on the paths to clock gate enables, $resized enable drivers sized up"
