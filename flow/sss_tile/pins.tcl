set block [ord::get_db_block]
set die [$block getDieArea]
set ::die_left [ord::dbu_to_microns [$die xMin]]
set ::die_right [ord::dbu_to_microns [$die xMax]]
set ::die_bottom [ord::dbu_to_microns [$die yMin]]
set ::die_top [ord::dbu_to_microns [$die yMax]]
set die_middle_x [expr {($::die_left + $::die_right) / 2}]

set ::track_x 0.48                ;# Metal4, upright pins on the north and south edges
set ::track_y 0.42                ;# Metal3, level pins on the west and east edges
set edge_keepout 9.6            ;# no pin next to a corner

# HELPERS
# Ports by pattern, in bit order
proc ports {args} {
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      utl::error FLW 101 "pins.tcl: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Even spread on a north or south edge
proc place_along {names edge x_start x_end} {
  set count [llength $names]
  set pitch [expr {($x_end - $x_start) / max($count, 1)}]
  if {$pitch < 2 * $::track_x} {
    utl::error FLW 102 "pins.tcl: $count pins do not fit between $x_start and $x_end um"
  }
  set y [expr {$edge eq "north" ? $::die_top : $::die_bottom}]
  set index 0
  foreach name $names {
    set x [expr {round(($x_start + ($index + 0.5) * $pitch) / $::track_x) * $::track_x}]
    place_pin -pin_name $name -layer Metal4 -location [list $x $y] -pin_size {0.20 1.00} -force_to_die_boundary
    incr index
  }
}

# Given heights on a west or east edge
proc place_at_heights {names edge heights} {
  set x [expr {$edge eq "west" ? $::die_left : $::die_right}]
  foreach name $names y $heights {
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {1.00 0.20} -force_to_die_boundary
  }
}

# NORTH EDGE
# clk sits at the middle of the edge, above the root of the tile's tree.
set gap 19.2
place_pin -pin_name clk -layer Metal4 -location [list [expr {round($die_middle_x / $::track_x) * $::track_x}] $::die_top] \
  -pin_size {0.20 1.00} -force_to_die_boundary
place_along [ports lane_advance lane_config_valid lane_config_index* lane_data*] north \
  [expr {$::die_left + $edge_keepout}] [expr {$die_middle_x - $gap}]
place_along [ports rst_n test_mode scan_en scan_in* scan_out* tile_index* score_valid score_row* score_pair* score_low* score_high*] north \
  [expr {$die_middle_x + $gap}] [expr {$::die_right - $edge_keepout}]

# SOUTH EDGE
# The memory pins follow the SRAM's own order, so the wires to it run straight.
set low_bits {}
set high_bits {}
for {set bit 0} {$bit < 64} {incr bit} {
  set pair [list "mem_write_data\[$bit\]" "mem_read_data\[$bit\]"]
  if {$bit < 32} {
    lappend low_bits {*}$pair
  } else {
    lappend high_bits {*}$pair
  }
}
set memory_control [ports mem_enable mem_write mem_address*]
set usable [expr {$::die_right - $::die_left - 2 * $edge_keepout}]
set control_span [expr {$usable * [llength $memory_control] / (128.0 + [llength $memory_control])}]
set control_start [expr {$die_middle_x - $control_span / 2}]
set control_end [expr {$die_middle_x + $control_span / 2}]
place_along $low_bits south [expr {$::die_left + $edge_keepout}] $control_start
place_along $memory_control south $control_start $control_end
place_along $high_bits south $control_end [expr {$::die_right - $edge_keepout}]

# WEST AND EAST EDGES
# Tiles 1 and 3 are mirrored about the x axis, so inputs sit at the mirror heights of the outputs.
# Each halo bit then faces its neighbour's pin in either orientation.
set side_pitch [expr {6 * $::track_y}]
set first_above [expr {ceil(($::die_top + $::die_bottom) / 2 / $::track_y + 3) * $::track_y}]
set above {}
set below {}
for {set bit 0} {$bit < [llength [ports east_out*]]} {incr bit} {
  set y [expr {$first_above + $bit * $side_pitch}]
  lappend above $y
  lappend below [expr {$::die_top + $::die_bottom - $y}]
}
place_at_heights [ports west_out*] west $above
place_at_heights [ports west_in*] west $below
place_at_heights [ports east_out*] east $above
place_at_heights [ports east_in*] east $below

# COMPLETENESS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 103 "pins.tcl: port [$bterm getName] has no place"
  }
}
