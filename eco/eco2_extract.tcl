source [file join [file dirname [file normalize [info script]]] .. flow common eco_common.tcl]

# EXTRACTION AND PORT BUDGETS
# The extraction is eco_extract's, which gives sign-off's SPEF byte for byte. The difference lies in
# the port budgets: they count from the register nearest the mean clock arrival, and the SDC picks
# that register when it is read. Read ahead of the parasitics, it measured a tree with no wires and
# picked a register 0.26 ns late at the slow corner, so the SDC is read again once the SPEF is in.
proc eco2_extract { } {
  if { ![info exists ::env(SIGNOFF_MODE)] } {
    error "eco2_extract: no mode is set, call eco_mode first"
  }
  set mode $::env(SIGNOFF_MODE)
  set rules [expr { [info exists ::env(SSS_RCX_RULES)] ? $::env(SSS_RCX_RULES) : $::env(RCX_RULES) }]
  set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  eco2_same_file $rules $kit_rules

  estimate_parasitics -placement

  # OpenRCX runs on a copy, since it leaves its segments in the database that it extracts.
  set copy $::env(RESULTS_DIR)/eco2_extract.odb
  set script $::env(RESULTS_DIR)/eco2_extract.tcl
  write_db $copy
  set channel [open $script w]
  puts $channel "read_db $copy"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $rules"
  puts $channel "write_spef $::env(RESULTS_DIR)/eco2.spef"
  close $channel
  exec [info nameofexecutable] -no_init -no_splash -threads [eco2_threads] -exit $script \
    >& $::env(RESULTS_DIR)/eco2_extract.log
  file delete $copy

  foreach corner [eco2_corners] {
    write_corner_spef $::env(RESULTS_DIR)/eco2.spef $corner $::env(RESULTS_DIR)/eco2_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/eco2_$corner.spef
  }
  array unset ::clock_arrival::chosen
  eco_mode $mode
  puts "eco2_extract: port budgets count from [array names ::clock_arrival::chosen]"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

proc eco2_threads { } {
  set threads [expr { [info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4 }]
  return [expr { min($threads, 4) }]
}

proc eco2_corners { } {
  set corners [expr { [info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast} }]
  foreach corner $corners {
    if { ![info exists ::corner_capacitance($corner)] } {
      error "eco2_extract: corner $corner has no capacitance scale"
    }
  }
  return $corners
}

# Sign-off extracts with the kit's rules. The flow's copy must be the same file.
proc eco2_same_file { path reference } {
  foreach file [list $path $reference] {
    if { ![file readable $file] } {
      error "eco2_extract: cannot read $file"
    }
  }
  if { [catch { exec cmp -s $path $reference }] } {
    error "eco2_extract: $path differs from the kit's $reference"
  }
}

# SLEW, CAPACITANCE AND FANOUT
# electrical_violations (electrical_repair.tcl) with antenna diodes left out of a pin's fanout. The
# diodes load the net and still count as capacitance, but sign-off does not count them as fanout.
# The list replaces the original, so that the extracted repair sees sign-off's list too.
rename electrical_violations eco2_listed_violations
proc electrical_violations { } {
  set block [ord::get_db_block]
  set violations {}
  foreach violation [eco2_listed_violations] {
    lassign $violation check pin limit value
    if { $check eq "fanout" } {
      set value [expr { $value - [eco2_diodes $block $pin] }]
      if { $value <= $limit } {
        continue
      }
    }
    lappend violations [list $check $pin $limit $value]
  }
  return $violations
}

proc eco2_diodes { block pin } {
  set driver [get_pins -quiet $pin]
  if { $driver ne "" } {
    set iterm [[sta::sta_to_db_inst [$driver instance]] findITerm [get_property $driver lib_pin_name]]
    set net [$iterm getNet]
  } elseif { [get_ports -quiet $pin] ne "" } {
    set net [[$block findBTerm $pin] getNet]
  } else {
    error "electrical_violations: no pin or port $pin"
  }
  set diodes 0
  foreach load [$net getITerms] {
    if { [[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL" } {
      incr diodes
    }
  }
  return $diodes
}

# TIMING AT EACH CORNER ALONE
# In one session with both corners the SDC picks one register for the port budgets, where sign-off
# picks one at each corner. Fast-corner port paths can then read about 12 ps apart from sign-off's.
# This times each corner in a session of its own on a copy of the database, as sign-off does, and
# returns {corner {setup hold electrical}} for the current mode.
proc eco2_corner_slacks { } {
  set mode $::env(SIGNOFF_MODE)
  set copy $::env(RESULTS_DIR)/eco2_corner.odb
  write_db $copy
  set slacks {}
  foreach corner [eco2_corners] {
    set libraries $::env([string toupper $corner]_LIB_FILES)
    set script $::env(RESULTS_DIR)/eco2_$corner.tcl
    set channel [open $script w]
    foreach library $libraries {
      puts $channel [list read_liberty $library]
    }
    puts $channel [list read_db $copy]
    puts $channel [list read_spef $::env(RESULTS_DIR)/eco2_$corner.spef]
    puts $channel [list source [file join [file dirname $::eco2_file] .. flow common electrical_repair.tcl]]
    puts $channel [list source $::eco2_file]
    puts $channel [list set ::env(SIGNOFF_MODE) $mode]
    puts $channel "set ::clock_tree_built 1"
    puts $channel [list read_sdc $::env(SSS_SDC_FILE)]
    puts $channel "set_propagated_clock \[all_clocks\]"
    puts $channel "puts \"CORNER [list $corner] \[sta::worst_slack -max\] \[sta::worst_slack -min\] \[llength \[electrical_violations\]\]\""
    close $channel
    set log $::env(RESULTS_DIR)/eco2_$corner.log
    exec [info nameofexecutable] -no_init -no_splash -threads [eco2_threads] -exit $script >& $log
    set channel [open $log]
    set text [read $channel]
    close $channel
    if { ![regexp -line "^CORNER $corner (\\S+) (\\S+) (\\d+)$" $text -> setup hold electrical] } {
      error "eco2_corner_slacks: no result in $log"
    }
    dict set slacks $corner [list $setup $hold $electrical]
  }
  file delete $copy
  return $slacks
}

set ::eco2_file [file normalize [info script]]
