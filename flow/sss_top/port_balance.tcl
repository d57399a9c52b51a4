# LIMITS
set port_offset $::env(SSS_PORT_OFFSET)
set stream_limit $::env(SSS_STREAM_LIMIT)
# First estimate of one sg13g2_buf_4 pad's step at the registers below a clock driver, slow corner.
# It is about half the pad's own delay, because the pad sheds the registers' load off the driver.
set pad_delay 0.08
# A driver's room below its limit is first counted with the largest step seen instead.
set pad_step_max 0.13
# Each padded driver is then measured on a new extraction and its count set from its own step,
# aiming for this much room at both ends of the window where the window allows it.
set window_margin 0.04
set correction_rounds 1
set pad_master [[ord::get_db] findMaster sg13g2_buf_4]
set block [ord::get_db_block]

# REGISTER ARRIVALS
# Clock gates and macros left out, as in the clock report
proc port_balance_arrivals { } {
  set arrival {}
  set clock_pin {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if { [$master isBlock] || [string match sg13g2_*lgcp_* [$master getName]] } {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if { $value eq "" } {
      continue
    }
    dict set arrival [get_full_name $cell] $value
    dict set clock_pin [get_full_name $cell] $pin
  }
  if { ![dict size $arrival] } {
    error "port_balance: no register with a clock arrival"
  }
  set total 0.0
  foreach value [dict values $arrival] {
    set total [expr { $total + $value }]
  }
  return [list $arrival $clock_pin [expr { $total / [dict size $arrival] }]]
}
lassign [port_balance_arrivals] arrival clock_pin mean

# PORT REGISTERS
proc port_balance_registers { ports } {
  set found {}
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  if { [llength $inputs] } {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
      dict set found [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
    }
  }
  if { [llength $outputs] } {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
      dict set found [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
    }
  }
  return $found
}
set stream [port_balance_registers s_axis_*]
set ports [dict merge [port_balance_registers [all_inputs -no_clocks]] [port_balance_registers [all_outputs]]]

# Their clock drivers
set drivers {}
dict for {name unused} $ports {
  if { ![dict exists $arrival $name] } {
    continue
  }
  set net [[sta::sta_to_db_pin [dict get $clock_pin $name]] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      dict set drivers [[$iterm getInst] getName] $iterm
    }
  }
}

# Tree-stage pads straight above a driver, nearest first
proc port_balance_chain { inst } {
  set chain {}
  while { 1 } {
    set input [$inst findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      break
    }
    set net [$input getNet]
    set above "NULL"
    set sinks 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set above [$iterm getInst]
      } elseif { [$iterm isInputSignal] } {
        incr sinks
      }
    }
    if { $above == "NULL" || $sinks != 1 || ![string match clock_pad_* [$above getName]] } {
      break
    }
    lappend chain $above
    set inst $above
  }
  return $chain
}

# READY REGISTER HOLD
# The s_axis_tready path stays out of repair, so its hold at the fast corner is kept by the
# register's clock. Its driver gets pads until the hold reaches SSS_READY_HOLD, while the pin stays
# within SSS_READY_LIMIT of the clk pin at the slow corner.
# The port and the pads are read on a copy in one session a corner, as sign-off reads them,
# because with both corners loaded the SDC can take another register for the port's budget.
source [file join [file dirname [file normalize [info script]]] ready_hold.tcl]
set ready_database $::env(RESULTS_DIR)/ready_hold.odb
write_db $ready_database
set ready_fast [ready_corner_session fast $ready_database]
set ready_slow [ready_corner_session slow $ready_database]
file delete $ready_database
utl::info FLW 98 [format "%d clock pads, rising edge %.3f ns least at the fast corner, %.3f ns largest at the slow corner" \
  [dict get $ready_fast count] [dict get $ready_fast least] [dict get $ready_slow largest]]

set ready_register [dict get $ready_fast register]
set ready_hold [dict get $ready_fast slack]
set ready_pin [dict get $ready_slow arrival]
set ready_driver ""
foreach iterm [[[sta::sta_to_db_pin [dict get $clock_pin $ready_register]] getNet] getITerms] {
  if { [$iterm isOutputSignal] } {
    set ready_driver [[$iterm getInst] getName]
  }
}
# The register has a clock net of its own, so a pad moves it by the pad's own delay.
set ready_wanted [expr { max(0, int(ceil(($::env(SSS_READY_HOLD) - $ready_hold) / [dict get $ready_fast least]))) }]
set ready_room [expr { max(0, int(floor(($::env(SSS_READY_LIMIT) - $ready_pin) / [dict get $ready_slow largest]))) }]
utl::info FLW 97 [format "%s: hold %.3f ns at the fast corner, pin %.3f ns from clk at the slow corner, %d pads wanted, room for %d" \
  $ready_register $ready_hold $ready_pin $ready_wanted $ready_room]

# BALANCE
# Earliest port register, latest register and limit of a driver's loads, or an empty list when a
# load is not a measured register (the registers behind a clock gate are not measured).
proc port_balance_span { loads arrival ports stream mean port_offset stream_limit } {
  set earliest 1e9
  set latest 0.0
  set limit [expr { $mean + $port_offset }]
  foreach iterm $loads {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if { ![dict exists $arrival $name] } {
      return {}
    }
    set value [dict get $arrival $name]
    set latest [expr { max($latest, $value) }]
    if { [dict exists $ports $name] } {
      set earliest [expr { min($earliest, $value) }]
    }
    if { [dict exists $stream $name] } {
      set limit [expr { min($limit, $stream_limit) }]
    }
  }
  return [list $earliest $latest $limit]
}

# Pad count for a driver now at count pads, whose loads move by step a pad: the least count that
# leaves the margin at both ends, else the count that leaves the most
proc port_balance_count { count step earliest latest window_start limit margin } {
  set best 0
  set best_room -1e9
  for { set wanted 0 } { $wanted <= $count + 8 } { incr wanted } {
    set shift [expr { ($wanted - $count) * $step }]
    set room [expr { min($earliest + $shift - $window_start, $limit - $latest - $shift) }]
    if { $room >= $margin } {
      return $wanted
    }
    if { $room > $best_room + 1e-6 } {
      set best $wanted
      set best_room $room
    }
  }
  return $best
}

set window_start [expr { $mean - $port_offset }]
set padded 0
set removed 0
set port_balance_changes 0
set early {}
dict for {driver_name output} $drivers {
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set span [port_balance_span $loads $arrival $ports $stream $mean $port_offset $stream_limit]
  if { ![llength $span] } {
    utl::warn FLW 91 "$driver_name also drives a cell other than a register: not balanced"
    continue
  }
  lassign $span earliest latest limit
  set wanted 0
  if { $earliest < $window_start } {
    set wanted [expr { int(ceil(($window_start - $earliest) / $pad_delay)) }]
  }
  set room [expr { int(floor(($limit - $latest) / $pad_step_max)) }]
  if { $driver_name eq $ready_driver } {
    set wanted [expr { max($wanted, $ready_wanted) }]
    set room [expr { min($room, $ready_room) }]
  }
  if { $wanted > 0 } {
    # Early driver, pads added below it
    set stages [expr { max(0, min($wanted, $room)) }]
    lassign [[$output getInst] getLocation] x y
    set pads {}
    for { set stage 0 } { $stage < $stages } { incr stage } {
      set name "port_pad_[incr padded]"
      insert_clock_pad $block $pad_master $name $loads $x $y
      lappend pads [$block findInst $name]
      incr port_balance_changes
    }
    utl::info FLW 90 [format "%-44s %2d loads, %.3f to %.3f ns, early: %d pads first (window %.3f to %.3f ns)" \
      $driver_name [llength $loads] $earliest $latest $stages $window_start $limit]
    # The ready register's count is set by its hold, not by the window
    if { $driver_name ne $ready_driver } {
      dict set early $driver_name [dict create output $output loads $loads pads $pads x $x y $y \
        earliest $earliest latest $latest]
    }
  } elseif { $latest > $limit } {
    # Late driver, tree pads above it taken out
    set chain [port_balance_chain [$output getInst]]
    set wanted [expr { int(ceil(($latest - $limit) / $pad_delay)) }]
    set room [expr { int(floor(($earliest - $window_start) / $pad_delay)) }]
    set stages [expr { max(0, min($wanted, $room, [llength $chain])) }]
    utl::info FLW 94 [format "%-44s %2d loads, %.3f to %.3f ns, late: %d of %d pads taken out, %d above it (window %.3f to %.3f ns)" \
      $driver_name [llength $loads] $earliest $latest $stages $wanted [llength $chain] $window_start $limit]
    if { $stages < $wanted } {
      utl::warn FLW 95 "$driver_name: $stages of $wanted pads can be taken out"
    }
    foreach pad [lrange $chain 0 [expr { $stages - 1 }]] {
      remove_clock_buffer $pad [[$pad findITerm A] getNet] [[$pad findITerm X] getNet]
      incr removed
      incr port_balance_changes
    }
  }
}

# MEASURED CORRECTION
# A pad's step ranged from 0.08 to 0.131 ns with the driver's load (runs clean_11 to clean_17), and
# the stream window is about 0.1 ns wide, so a count from a fixed step can miss it either way
# (run T7c: a stream register 0.527 ns before the mean). Each early driver is measured again on a
# new extraction, and its count set from its own step.
set changes $port_balance_changes
for { set round 1 } { $round <= $correction_rounds && [dict size $early] } { incr round } {
  if { $changes } {
    eco_extract
    lassign [port_balance_arrivals] arrival clock_pin mean
    set window_start [expr { $mean - $port_offset }]
  }
  set changes 0
  dict for {driver_name entry} $early {
    set loads [dict get $entry loads]
    set pads [dict get $entry pads]
    set count [llength $pads]
    set span [port_balance_span $loads $arrival $ports $stream $mean $port_offset $stream_limit]
    if { ![llength $span] } {
      continue
    }
    lassign $span earliest latest limit
    set step $pad_delay
    if { $count } {
      set moved [expr { ($earliest - [dict get $entry earliest] + $latest - [dict get $entry latest]) / 2.0 }]
      set step [expr { max($pad_delay / 2.0, $moved / $count) }]
    }
    set wanted [port_balance_count $count $step $earliest $latest $window_start $limit $window_margin]
    if { $wanted != $count } {
      utl::info FLW 160 [format "%-44s round %d: %.3f to %.3f ns with %d pads, %.3f ns a pad, %d pads (window %.3f to %.3f ns)" \
        $driver_name $round $earliest $latest $count $step $wanted $window_start $limit]
    }
    # Pads added below the last, or the last taken out
    while { [llength $pads] < $wanted } {
      set name "port_pad_[incr padded]"
      insert_clock_pad $block $pad_master $name $loads [dict get $entry x] [dict get $entry y]
      lappend pads [$block findInst $name]
      incr changes
    }
    while { [llength $pads] > $wanted } {
      set pad [lindex $pads end]
      remove_clock_buffer $pad [[$pad findITerm A] getNet] [[$pad findITerm X] getNet]
      set pads [lrange $pads 0 end-1]
      incr changes
    }
    if { $count == 0 && [llength $pads] } {
      # Arrivals without pads, from which the step is measured
      dict set entry earliest $earliest
      dict set entry latest $latest
    }
    dict set entry pads $pads
    dict set early $driver_name $entry
  }
  incr port_balance_changes $changes
  if { !$changes } {
    break
  }
}
if { $changes } {
  eco_extract
  lassign [port_balance_arrivals] arrival clock_pin mean
  set window_start [expr { $mean - $port_offset }]
}

# Kept for the corrections on the routed design
set ::port_balance [dict create early $early ports $ports stream $stream margin $window_margin \
  pad_step_max $pad_step_max padded $padded]

# RESULT
set padded_drivers 0
set pad_count 0
dict for {driver_name entry} $early {
  set pads [llength [dict get $entry pads]]
  if { $pads } {
    incr padded_drivers
    incr pad_count $pads
  }
  lassign [port_balance_span [dict get $entry loads] $arrival $ports $stream $mean $port_offset $stream_limit] \
    earliest latest limit
  if { $earliest < $window_start || $latest > $limit } {
    utl::warn FLW 92 [format "%s: %.3f to %.3f ns with %d pads, outside the window %.3f to %.3f ns" \
      $driver_name $earliest $latest $pads $window_start $limit]
  }
}
utl::info FLW 93 [format "port balance: mean %.3f ns over %d registers, window %.3f to %.3f ns (stream %.3f ns), %d port registers (%d stream) on %d drivers, %d early drivers padded with %d buffers, %d pads taken out" \
  $mean [dict size $arrival] $window_start [expr { $mean + $port_offset }] $stream_limit [dict size $ports] [dict size $stream] [dict size $drivers] $padded_drivers $pad_count $removed]

# ROUTED CORRECTION
# Before routing the new pads' nets are estimated at one point and the driver's net keeps its old
# wire, so the balance reads pads short: in release run clean_18 it left three-pad chains at 1.42
# to 1.44 ns, which the final extraction read at 1.49 to 1.52 ns (0.135 to 0.155 ns a routed pad).
# Each repair round therefore sets the early drivers' counts again on the routed extraction,
# counting a pad at the routed delay of the driver's last pad.
proc port_balance_routed { label } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set early [dict get $::port_balance early]
  set ports [dict get $::port_balance ports]
  set stream [dict get $::port_balance stream]
  lassign [port_balance_arrivals] arrival clock_pin mean
  set port_offset $::env(SSS_PORT_OFFSET)
  set window_start [expr { $mean - $port_offset }]
  set changes 0
  set outside 0
  dict for {driver_name entry} $early {
    set loads [dict get $entry loads]
    set pads [dict get $entry pads]
    set count [llength $pads]
    set span [port_balance_span $loads $arrival $ports $stream $mean $port_offset $::env(SSS_STREAM_LIMIT)]
    if { ![llength $span] } {
      continue
    }
    lassign $span earliest latest limit
    set step [dict get $::port_balance pad_step_max]
    if { $count } {
      set last [[lindex $pads end] getName]
      set step [expr { [get_property [get_pins $last/X] arrival_max_rise] - [get_property [get_pins $last/A] arrival_max_rise] }]
    }
    set wanted [port_balance_count $count $step $earliest $latest $window_start $limit [dict get $::port_balance margin]]
    if { $earliest < $window_start || $latest > $limit } {
      incr outside
    }
    if { $wanted == $count } {
      continue
    }
    utl::info FLW 161 [format "%-44s %s: %.3f to %.3f ns with %d pads, %.3f ns a pad, %d pads (window %.3f to %.3f ns)" \
      $driver_name $label $earliest $latest $count $step $wanted $window_start $limit]
    lassign [[[dict get $entry output] getInst] getLocation] x y
    while { [llength $pads] < $wanted } {
      dict incr ::port_balance padded
      set name "port_pad_[dict get $::port_balance padded]"
      insert_clock_pad $block $master $name $loads $x $y
      lappend pads [$block findInst $name]
      incr changes
    }
    while { [llength $pads] > $wanted } {
      set pad [lindex $pads end]
      remove_clock_buffer $pad [[$pad findITerm A] getNet] [[$pad findITerm X] getNet]
      set pads [lrange $pads 0 end-1]
      incr changes
    }
    dict set entry pads $pads
    dict set early $driver_name $entry
  }
  dict set ::port_balance early $early
  utl::info FLW 162 [format "port balance on the routed design (%s): mean %.3f ns, %d early drivers outside the window, %d pads added or taken out" \
    $label $mean $outside $changes]
  return $changes
}
