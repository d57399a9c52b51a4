# LIMITS
set port_offset $::env(SSS_PORT_OFFSET)
set stream_limit $::env(SSS_STREAM_LIMIT)
# One sg13g2_buf_4 pad's step at the registers below a gate clone at the slow corner. It is about
# half the pad's own delay, because the clone sheds the registers' load.
set pad_delay 0.08
# The room below a driver's limit is counted with the largest step instead, so that its pads never
# take its registers beyond the limit. Below a stream gate clone of two registers each pad gave
# 0.123 ns in the release run clean_17 (u_ingest/u_gate_beat/u_gate_clone1: three pads counted at
# 0.08 ns took it from 1.149 to 1.518 ns, over the 1.5 ns of the requirements).
set pad_step_max 0.13
set pad_master [[ord::get_db] findMaster sg13g2_buf_4]
set block [ord::get_db_block]

# REGISTER ARRIVALS
# Clock gates and macros left out, as in the clock report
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
set mean [expr { $total / [dict size $arrival] }]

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
set window_start [expr { $mean - $port_offset }]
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
# Only a driver whose loads are all registers is changed, because the registers behind a clock
# gate are not measured.
set padded 0
set padded_drivers 0
set removed 0
set port_balance_changes 0
dict for {driver_name output} $drivers {
  set net [$output getNet]
  set loads {}
  set earliest 1e9
  set latest 0.0
  set limit [expr { $mean + $port_offset }]
  set registers_only 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lappend loads $iterm
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if { ![dict exists $arrival $name] } {
      set registers_only 0
      continue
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
    utl::info FLW 90 [format "%-44s %2d loads, %.3f to %.3f ns, early: %d of %d pads added (window %.3f to %.3f ns)" \
      $driver_name [llength $loads] $earliest $latest $stages $wanted $window_start $limit]
    if { !$registers_only } {
      utl::warn FLW 91 "$driver_name also drives a cell other than a register: not padded"
      continue
    }
    if { $stages < $wanted } {
      utl::warn FLW 92 "$driver_name: room for $stages of $wanted pads below its limit"
    }
    lassign [[$output getInst] getLocation] x y
    for { set stage 0 } { $stage < $stages } { incr stage } {
      insert_clock_pad $block $pad_master "port_pad_[incr padded]" $loads $x $y
      incr port_balance_changes
    }
    if { $stages } {
      incr padded_drivers
    }
  } elseif { $latest > $limit } {
    # Late driver, tree pads above it taken out
    set chain [port_balance_chain [$output getInst]]
    set wanted [expr { int(ceil(($latest - $limit) / $pad_delay)) }]
    set room [expr { int(floor(($earliest - $window_start) / $pad_delay)) }]
    set stages [expr { max(0, min($wanted, $room, [llength $chain])) }]
    utl::info FLW 94 [format "%-44s %2d loads, %.3f to %.3f ns, late: %d of %d pads taken out, %d above it (window %.3f to %.3f ns)" \
      $driver_name [llength $loads] $earliest $latest $stages $wanted [llength $chain] $window_start $limit]
    if { !$registers_only } {
      utl::warn FLW 96 "$driver_name also drives a cell other than a register: no pad taken out"
      continue
    }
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
utl::info FLW 93 [format "port balance: mean %.3f ns over %d registers, window %.3f to %.3f ns (stream %.3f ns), %d port registers (%d stream) on %d drivers, %d drivers padded with %d buffers, %d pads taken out" \
  $mean [dict size $arrival] $window_start [expr { $mean + $port_offset }] $stream_limit [dict size $ports] [dict size $stream] [dict size $drivers] $padded_drivers $padded $removed]
