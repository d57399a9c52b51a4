# HOLD AT THE CLOCK GATE ENABLES
# The resizer's hold repair leaves the enable pins of the clock gates alone, and
# a gate sits a stage ahead of its registers in the tree, so enables that come
# from a port through a few cells miss hold at the fast corner. For each such
# enable a delay cell goes in front of the cell input, on its shortest path,
# that has the most setup slack, as long as that slack pays for the cell at the
# slow corner. The check is repeated until nothing is left to fix.
set gate_master_name sg13g2_slgcp_1
set delay_cell $::env(SSS_GATE_HOLD_CELL)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_cost 0.9

proc gate_enable_pins { master_name } {
  set pins {}
  foreach inst [get_cells -hierarchical * -filter "ref_name == $master_name"] {
    lappend pins [get_pins -of_objects $inst -filter "lib_pin_name == GATE"]
  }
  return $pins
}

# The cell input on the shortest path to a pin with the most setup slack.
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

set inserted 0
for { set round 1 } { $round <= 8 } { incr round } {
  estimate_parasitics -placement
  set points [dict create]
  foreach pin [gate_enable_pins $gate_master_name] {
    set hold [get_property $pin slack_min]
    if { $hold eq "" || $hold >= $hold_margin } {
      continue
    }
    lassign [delay_point $pin] point slack
    if { $point eq "" || $slack < $setup_cost } {
      utl::warn FLW 51 "[get_full_name $pin] hold [format %.3f $hold] ns: no input on its path with $setup_cost ns of setup slack"
      continue
    }
    dict set points [get_full_name $point] 1
  }
  if { [dict size $points] == 0 } {
    break
  }
  foreach point [dict keys $points] {
    set net [get_full_name [get_nets -of_objects [get_pins $point]]]
    insert_buffer -buffer_cell $delay_cell -net $net -load_pins [list $point] \
      -buffer_name gate_hold -net_name gate_hold_net
    incr inserted
  }
  detailed_placement
}

utl::info FLW 50 "$inserted delay cells on the paths to clock gate enables"
