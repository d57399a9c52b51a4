source [file join [file dirname [file normalize [info script]]] corner_spef.tcl]

# SIGN-OFF MODE
# Reading the SDC again replaces the previous mode's case analysis, clock and port budgets.
proc eco_mode { mode } {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(SSS_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# EXTRACTED PARASITICS
proc eco_extract { } {
  # The placement estimate comes first, so that the resizer estimates the nets it changes instead
  # of taking them as bare pins (EST-0027). Every other net keeps the extraction.
  estimate_parasitics -placement
  set rules [expr { [info exists ::env(SSS_RCX_RULES)] ? $::env(SSS_RCX_RULES) : $::env(RCX_RULES) }]

  # OpenRCX runs in a session of its own on a copy, because the segments that it leaves in a
  # database show up as thousands of Metal2 minimum-area markers in sign-off's routing check.
  set copy $::env(RESULTS_DIR)/eco_extract.odb
  set script $::env(RESULTS_DIR)/eco_extract.tcl
  write_db $copy
  set channel [open $script w]
  puts $channel "read_db $copy"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $rules"
  puts $channel "write_spef $::env(RESULTS_DIR)/eco.spef"
  close $channel
  set threads [expr { [info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4 }]
  exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit $script \
    >& $::env(RESULTS_DIR)/eco_extract.log
  file delete $copy

  foreach corner { slow fast } {
    write_corner_spef $::env(RESULTS_DIR)/eco.spef $corner $::env(RESULTS_DIR)/eco_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# ROUTE THE CHANGED NETS
# Rerouted long nets can break the antenna rule again, so antenna repair and routing repeat up to
# three times.
proc eco_route { } {
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route {*}$::all_args
  for { set round 1 } { $round <= 3 } { incr round } {
    if { ![repair_antennas] } {
      break
    }
    detailed_route {*}$::all_args
  }
}
