set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# TRUNK
# Every region buffer and tile clk pin gets a spoke of its own from clk, because a shared tree on
# the port's net reached the far regions only after 2 ns. The channel has no rows, so its 1.1 mm
# run has a buffer at each end only.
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
set inverter_master [[ord::get_db] findMaster sg13g2_inv_16]

proc place_stage { block master name x y input_net { type CLOCK } } {
  set inst [odb::dbInst_create $block $master $name]
  # A net named like its buffer makes the SPEF reader take the net's nodes for the buffer's
  # pins (STA-1652), so the nets carry a suffix.
  set net [odb::dbNet_create $block "${name}_[expr { $type == "CLOCK" ? "clk" : "net" }]"]
  $net setSigType $type
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $input_net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  return $net
}

set stream_endpoints {}
set endpoints {}
foreach iterm [$clock_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  if { [string match clock_region_stream_* [[$iterm getInst] getName]] } {
    lappend stream_endpoints $iterm
  } else {
    lappend endpoints $iterm
  }
}

# Root buffers, 8 spokes each, the stream spokes apart
set root_nets {}
set index 0
foreach group [list $stream_endpoints $endpoints] {
  for { set first 0 } { $first < [llength $group] } { incr first 8 } {
    set net [place_stage $block $buffer_master "clock_root_[incr index]" $root_x $root_y $clock_net]
    foreach iterm [lrange $group $first [expr { $first + 7 }]] {
      lappend root_nets $net
    }
  }
}
set endpoints [concat $stream_endpoints $endpoints]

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
  set last_leg [expr { [llength $points] - 2 }]
  set leg_steps {}
  set longest 0
  for { set leg 0 } { $leg <= $last_leg } { incr leg } {
    lassign [lindex $points $leg] from_x from_y
    lassign [lindex $points [expr { $leg + 1 }]] to_x to_y
    set length [expr { abs($to_x - $from_x) + abs($to_y - $from_y) }]
    set steps [expr { max(1, int(ceil($length / double($spacing)))) }]
    lappend leg_steps [expr { $leg == $channel_leg ? 1 : $steps }]
    if { $leg != $channel_leg && $length > $longest } {
      set longest $length
      set longest_leg $leg
    }
  }

  # Inverters make the trunk stages, about 0.06 ns faster than buffers, and must come in pairs, so
  # an odd count gets one more stage. Buffers, with a third of the input load, take the stages
  # beside a shared root buffer and at the channel's far end.
  set root_net [lindex $root_nets $spoke]
  set shared_root [expr { [llength [lsearch -all -exact $root_nets $root_net]] > 1 }]
  for { set pass 0 } { $pass < 2 } { incr pass } {
    set kinds {}
    for { set leg 0 } { $leg <= $last_leg } { incr leg } {
      set steps [lindex $leg_steps $leg]
      set last_step [expr { $leg == $last_leg ? $steps - 1 : $steps }]
      for { set step 1 } { $step <= $last_step } { incr step } {
        set buffered [expr { $leg == $channel_leg || ($shared_root && [llength $kinds] == 0) }]
        lappend kinds [expr { $buffered ? $buffer_master : $inverter_master }]
      }
    }
    if { [llength [lsearch -all -exact $kinds $inverter_master]] % 2 == 0 } {
      break
    }
    lset leg_steps $longest_leg [expr { [lindex $leg_steps $longest_leg] + 1 }]
  }

  set net $root_net
  set stage 0
  for { set leg 0 } { $leg <= $last_leg } { incr leg } {
    lassign [lindex $points $leg] from_x from_y
    lassign [lindex $points [expr { $leg + 1 }]] to_x to_y
    set steps [lindex $leg_steps $leg]
    set last_step [expr { $leg == $last_leg ? $steps - 1 : $steps }]
    for { set step 1 } { $step <= $last_step } { incr step } {
      set x [expr { $from_x + ($to_x - $from_x) * $step / double($steps) }]
      set y [expr { $from_y + ($to_y - $from_y) * $step / double($steps) }]
      set net [place_stage $block [lindex $kinds $stage] "trunk_${spoke}_[incr stage]" $x $y $net]
    }
  }
  $iterm disconnect
  $iterm connect $net
  incr spoke
}
global_connect
detailed_placement
utl::info FLW 63 "$spoke clock spokes from $index root buffers"

# FANOUT
# The tree builder can leave a branching net over the kit's fanout of 8, so its driver gets a twin
# that takes half the loads.
source [file join [file dirname [file normalize [info script]]] .. common clock_split.tcl]
proc trunk_split_output { inst pass } {
  set output [$inst findITerm X]
  if { ![string match clkbuf_* [$inst getName]] || $output == "NULL" } {
    return ""
  }
  if { [llength [clock_driver_loads $output]] <= 8 } {
    return ""
  }
  return $output
}
set twins [split_clock_drivers trunk_split_output twin 3]
utl::info FLW 67 "$twins clock buffers split to keep 8 loads a driver"

# REGISTERS OF EACH REGION
# STA names carry no escapes, so the names are stored without them.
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

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Pad points of each region
set regions {}
foreach inst [$block getInsts] {
  if { [string match clock_region_* [$inst getName]] } {
    set members([$inst getName]) [region_registers [[$inst findITerm X] getNet]]
    dict set regions [$inst getName] [list [$inst getLocation] [list [$inst findITerm A]]]
  }
}

# STREAM REGION BUFFERS
# The stream registers must be clocked within 1.5 ns and have the longest spokes, so each stream
# region's buffer is taken out and the spoke's last stage drives the sinks. A region whose spoke
# has no stage of its own keeps its buffer.
set stream_sinks {}
set taken_out 0
dict for {name region} $regions {
  if { ![string match clock_region_stream_* $name] } {
    continue
  }
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend stream_sinks $iterm
    }
  }
  set driver [[net_driver $input_net] getInst]
  if { [llength [$input_net getITerms]] != 2 || ![string match trunk_* [$driver getName]] } {
    continue
  }
  remove_clock_buffer $inst $input_net $output_net
  dict set regions $name [list [$driver getLocation] [list [$driver findITerm A]]]
  incr taken_out
}
utl::info FLW 74 "$taken_out stream region buffers taken out"

# PORT REGISTERS
# The search runs under the func case analysis, because in the flow's mode scan_en, test_mode and
# the reset bypass reach every register.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if { [get_full_name $port] ni {scan_en test_mode} } {
    lappend inputs $port
  }
}
set port_registers {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}
unset_case_analysis [get_ports {scan_en test_mode}]

# Region mean, count and earliest port register
proc region_figures { regions members_name port_registers } {
  upvar $members_name members
  set arrival {}
  foreach pin [all_registers -clock_pins] {
    dict set arrival [get_full_name [get_cells -of_objects $pin]] [get_property $pin arrival_max_rise]
  }
  set figures {}
  foreach region [dict keys $regions] {
    set total 0.0
    set count 0
    set earliest 1e9
    foreach name $members($region) {
      if { [dict exists $arrival $name] } {
        set total [expr { $total + [dict get $arrival $name] }]
        incr count
        if { [dict exists $port_registers $name] } {
          set earliest [expr { min($earliest, [dict get $arrival $name]) }]
        }
      }
    }
    dict set figures $region [list [expr { $count ? $total / $count : 0.0 }] $count $earliest]
  }
  return $figures
}

# REGION BALANCE
# A region with port registers gets pads until its earliest one comes within 0.4 ns of the mean
# arrival of the top's registers. Late regions keep their arrival, which keeps the mean low.
# Stream regions are padded up to 0.05 ns below the latest of them, so that they stay early and
# close together inside the port window. The s_axis_tready register's region is padded to that
# level too, because sign-off times the hold of its short path from the mean, but it sets no
# level of its own.
# Stream regions stop at the last whole pad below that level and below SSS_STREAM_LIMIT, the
# post-route ECO's own bound, so that the ECO only ever adds pads to them. Taking a pad out of
# the routed tree stopped the ECO's incremental router with signal 11 (run power_03).
# The level is taken in the first pass only, or each pass would raise it to its latest padded
# region.
set ready_path [lindex [find_timing_paths -to [get_ports s_axis_tready] -path_delay max] 0]
set ready_register [get_full_name [get_cells -of_objects [get_property $ready_path startpoint]]]
set stage_delay 0.12
set stream_limit $::env(SSS_STREAM_LIMIT)
set pad_master [[ord::get_db] findMaster sg13g2_buf_4]
set padded 0
foreach pass { 1 2 } {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set figures [region_figures $regions members $port_registers]
  set total 0.0
  set count 0
  if { $pass == 1 } {
    set stream_target 0.0
  }
  dict for {name values} $figures {
    lassign $values mean number
    set total [expr { $total + $mean * $number }]
    incr count $number
    if { $pass == 1 && [string match clock_region_stream_* $name] && $ready_register ni $members($name) } {
      set stream_target [expr { max($stream_target, $mean - 0.05) }]
    }
  }
  set window_start [expr { $total / $count - 0.4 }]
  dict for {name region} $regions {
    lassign [dict get $figures $name] mean number earliest
    if { [string match clock_region_stream_* $name] } {
      set level [expr { min($stream_target, $stream_limit) }]
      set stages [expr { max(0, int(floor(($level - $mean) / $stage_delay))) }]
    } else {
      set stages [expr { max(0, int(ceil(($window_start - $earliest) / $stage_delay))) }]
    }
    set first_port [expr { $earliest < 1e9 ? [format "%.3f ns" $earliest] : "none" }]
    utl::info FLW 62 [format "pass %d %-22s %4d registers, mean %.3f ns, earliest port %s, %d buffers added" \
      $pass $name $number $mean $first_port $stages]
    lassign $region location sinks
    lassign $location x y
    for { set stage 0 } { $stage < $stages } { incr stage } {
      insert_clock_pad $block $pad_master "clock_pad_[incr padded]" $sinks $x $y
    }
  }
}

# GATE ENABLES
# repair_design drives the cloned enables with weak buffers across each gate's spread, and the
# resizer leaves the gating checks at the clone pins unrepaired, so these buffers are raised.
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

# STREAM GATE ENABLES
# The stream gates' enable (TVALID with TREADY) is checked at the gate's clock pin, 0.3 ns ahead
# of the registers, and repair_design drove it through a long buffer chain. The enable is driven
# again through one sg13g2_buf_16 beside its driver and one sg13g2_buf_8 for every 8 gates.
set stream_gates {}
foreach sink $stream_sinks {
  set inst [$sink getInst]
  if { [string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
    dict set stream_gates [$inst findITerm GATE] 1
  }
}

proc is_buffer { inst } {
  regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]
}

# Enable-only buffers
proc enable_only { inst gates_name removable_name } {
  upvar $gates_name gates $removable_name removable
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    if { [dict exists $gates $load] } {
      continue
    }
    set load_inst [$load getInst]
    if { [is_buffer $load_inst] && [enable_only $load_inst gates removable] } {
      continue
    }
    return 0
  }
  dict set removable $inst 1
  return 1
}

set roots {}
dict for {gate unused} $stream_gates {
  set net [$gate getNet]
  while { $net != "NULL" } {
    set driver [net_driver $net]
    if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if { $net != "NULL" && $driver != "NULL" } {
    dict lappend roots [$net getName] $gate
  }
}

set rebuilt 0
set group_master [[ord::get_db] findMaster sg13g2_buf_8]
dict for {root_name gates} $roots {
  if { [llength $gates] <= 8 } {
    continue
  }
  set root_net [$block findNet $root_name]
  set driver [net_driver $root_net]
  set removable {}
  foreach load [$root_net getITerms] {
    if { [$load isInputSignal] && [is_buffer [$load getInst]] } {
      enable_only [$load getInst] stream_gates removable
    }
  }
  foreach gate $gates {
    $gate disconnect
  }
  foreach inst [dict keys $removable] {
    set output_net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if { $output_net != "NULL" && [llength [$output_net getITerms]] == 0 } {
      odb::dbNet_destroy $output_net
    }
  }

  lassign [[$driver getInst] getLocation] driver_x driver_y
  set trunk_net [place_stage $block $buffer_master "stream_enable_[incr rebuilt]" $driver_x $driver_y $root_net SIGNAL]
  set ordered [lsort -integer -index 1 [lmap gate $gates { list $gate [lindex [$gate getAvgXY] 2] }]]
  set group_count [expr { ([llength $ordered] + 7) / 8 }]
  for { set group 0 } { $group < $group_count } { incr group } {
    set members_of_group [lrange $ordered [expr { $group * 8 }] [expr { $group * 8 + 7 }]]
    set sum_x 0
    set sum_y 0
    foreach item $members_of_group {
      lassign [[lindex $item 0] getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members_of_group]
    set group_net [place_stage $block $group_master "stream_enable_${rebuilt}_$group" \
      [expr { $sum_x / $count }] [expr { $sum_y / $count }] $trunk_net SIGNAL]
    foreach item $members_of_group {
      [lindex $item 0] connect $group_net
    }
  }
  utl::info FLW 73 "enable $root_name: [llength $gates] stream gates in $group_count groups, [dict size $removable] buffers removed"
}

global_connect
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [file normalize [info script]]] .. common cts_repair.tcl]
