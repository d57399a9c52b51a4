set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# TRUNK
# The tile clk pins go back on the clock port's net beside the region buffers of
# clock_prepare.tcl, and each of them gets a spoke of its own from clk: a chain of buffers every
# SSS_TRUNK_SPACING um along the south band and, in the side regions, up to the sink. Spokes to
# the bays and tile pins of the north half run up the channel under the clk pin and along the
# north band. The channel has no rows, so its 1.1 mm run has a buffer at each end only. A shared
# tree on the port's net (repair_clock_nets) reached the far regions only after 2 ns.
foreach inst_name $::tile_clock_pins {
  [[$block findInst $inst_name] findITerm clk] connect $clock_net
}

set tile_bottom 1e12
set tile_top 0
set row_left 1e12
set row_right 0
set memory_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] getName] == "sss_tile" } {
    set tile_bottom [expr { min($tile_bottom, [$box yMin]) }]
    set tile_top [expr { max($tile_top, [$box yMax]) }]
    set row_left [expr { min($row_left, [$box xMin]) }]
    set row_right [expr { max($row_right, [$box xMax]) }]
  } elseif { [[$inst getMaster] isBlock] } {
    lappend memory_boxes $box
  }
}
set lower_top 0
set upper_bottom 1e12
foreach box $memory_boxes {
  if { [$box yMax] <= $tile_bottom } {
    set lower_top [expr { max($lower_top, [$box yMax]) }]
  } else {
    set upper_bottom [expr { min($upper_bottom, [$box yMin]) }]
  }
}
set south_band [expr { ($lower_top + $tile_bottom) / 2 }]
set north_band [expr { ($tile_top + $upper_bottom) / 2 }]
set middle [expr { ($tile_bottom + $tile_top) / 2 }]
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set root_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set root_y [$pin_box yMax]
set spacing [ord::microns_to_dbu $::env(SSS_TRUNK_SPACING)]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]

proc place_buffer { block master name x y input_net } {
  set buffer [odb::dbInst_create $block $master $name]
  # A net named like its buffer makes the SPEF reader take the net's nodes for the buffer's
  # pins (STA-1652), so the nets carry a suffix.
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  return $net
}

set endpoints {}
foreach iterm [$clock_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend endpoints $iterm
  }
}

# Root buffers beside the pin, at most 8 spokes each, keep the port's load small.
set roots {}
for { set index 0 } { $index < ([llength $endpoints] + 7) / 8 } { incr index } {
  lappend roots [place_buffer $block $buffer_master "clock_root_$index" $root_x $root_y $clock_net]
}

set spoke 0
foreach iterm $endpoints {
  lassign [$iterm getAvgXY] found end_x end_y
  if { $end_y < $middle || $end_x < $row_left || $end_x > $row_right } {
    set points [list [list $root_x $root_y] [list $root_x $south_band] [list $end_x $south_band] [list $end_x $end_y]]
    set channel_leg -1
  } else {
    set points [list [list $root_x $root_y] [list $root_x $south_band] [list $root_x $north_band] \
      [list $end_x $north_band] [list $end_x $end_y]]
    set channel_leg 1
  }
  set net [lindex $roots [expr { $spoke / 8 }]]
  set stage 0
  set last_leg [expr { [llength $points] - 2 }]
  for { set leg 0 } { $leg <= $last_leg } { incr leg } {
    lassign [lindex $points $leg] from_x from_y
    lassign [lindex $points [expr { $leg + 1 }]] to_x to_y
    set length [expr { abs($to_x - $from_x) + abs($to_y - $from_y) }]
    set steps [expr { $leg == $channel_leg ? 1 : max(1, int(ceil($length / double($spacing)))) }]
    set last_step [expr { $leg == $last_leg ? $steps - 1 : $steps }]
    for { set step 1 } { $step <= $last_step } { incr step } {
      set x [expr { $from_x + ($to_x - $from_x) * $step / double($steps) }]
      set y [expr { $from_y + ($to_y - $from_y) * $step / double($steps) }]
      set net [place_buffer $block $buffer_master "clock_trunk_${spoke}_[incr stage]" $x $y $net]
    }
  }
  $iterm disconnect
  $iterm connect $net
  incr spoke
}
global_connect
detailed_placement
utl::info FLW 63 "$spoke clock spokes from [llength $roots] root buffers"

# REGISTERS OF EACH REGION
# Walks each region's tree through the buffers and clock gates down to the register clock
# pins. STA names carry no escapes, so the names are stored without them.
proc region_registers { net } {
  set registers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isSequential] && ![string match sg13g2_*lgcp_* [$master getName]] } {
      lappend registers [string map {\\ {}} [$inst getName]]
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend registers {*}[region_registers [$output getNet]]
      }
    }
  }
  return $registers
}

set region_buffers {}
foreach inst [$block getInsts] {
  if { [string match clock_region_* [$inst getName]] } {
    lappend region_buffers $inst
    set members([$inst getName]) [region_registers [[$inst findITerm X] getNet]]
  }
}

proc region_means { region_buffers members_name } {
  upvar $members_name members
  set arrival {}
  foreach pin [all_registers -clock_pins] {
    dict set arrival [get_full_name [get_cells -of_objects $pin]] [get_property $pin arrival_max_rise]
  }
  set means {}
  foreach inst $region_buffers {
    set total 0.0
    set count 0
    foreach name $members([$inst getName]) {
      if { [dict exists $arrival $name] } {
        set total [expr { $total + [dict get $arrival $name] }]
        incr count
      }
    }
    dict set means [$inst getName] [list [expr { $count ? $total / $count : 0.0 }] $count]
  }
  return $means
}

# REGION BALANCE
# Regions near the root reach their registers over 1 ns before the far ones, and the port
# registers at the south pins would then sit far from the mean. Each region whose registers
# arrive early gets buffers ahead of its region buffer, until it comes within 0.2 ns below the
# mean arrival of all the top's registers. That keeps the port registers inside sign-off's
# window of 0.5 ns and leaves the stream registers as early as the trunk allows. Late regions
# are left as they are.
set stage_delay 0.12
set pad_master [[ord::get_db] findMaster sg13g2_buf_4]
set padded 0
foreach pass { 1 2 } {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set means [region_means $region_buffers members]
  set total 0.0
  set count 0
  dict for {name figures} $means {
    lassign $figures mean number
    set total [expr { $total + $mean * $number }]
    incr count $number
  }
  set target [expr { $total / $count - 0.2 }]
  foreach inst $region_buffers {
    lassign [dict get $means [$inst getName]] mean number
    set stages [expr { int(floor(($target - $mean) / $stage_delay)) }]
    utl::info FLW 62 [format "pass %d %-22s %4d registers, mean %.3f ns, target %.3f ns, %d buffers added" \
      $pass [$inst getName] $number $mean $target [expr { max($stages, 0) }]]
    lassign [$inst getLocation] x y
    for { set stage 0 } { $stage < $stages } { incr stage } {
      set input [$inst findITerm A]
      set name "clock_pad_[incr padded]"
      set pad [odb::dbInst_create $block $pad_master $name]
      set net [odb::dbNet_create $block "${name}_clk"]
      $net setSigType CLOCK
      [$pad findITerm A] connect [$input getNet]
      $input disconnect
      $input connect $net
      [$pad findITerm X] connect $net
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
    }
  }
}
# GATE ENABLES
# Cloning hands each gate's enable to all its clones, and repair_design drives the new fanout
# with buffers of strength 1 and 2 across the gate's whole spread. The resizer then leaves the
# gating checks at the clone pins unrepaired, and after routing they missed by 1.0 ns (run
# top_03f). Every buffer between an enable's driver and its gates is raised to sg13g2_buf_8.
set strong_master [[ord::get_db] findMaster sg13g2_buf_8]
set raised 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GATE] getNet]
  while { $net != "NULL" } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![regexp {^sg13g2_buf_[124]$} [[$driver getMaster] getName]] } {
      break
    }
    $driver swapMaster $strong_master
    incr raised
    set net [[$driver findITerm A] getNet]
  }
}
utl::info FLW 64 "$raised buffers on clock gate enables raised to sg13g2_buf_8"

global_connect
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [file normalize [info script]]] .. common cts_repair.tcl]
