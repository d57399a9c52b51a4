# ONE-CORNER SESSION
proc ready_corner_session { corner database } {
  set delay [dict get {fast min slow max} $corner]
  set script $::env(RESULTS_DIR)/ready_hold_$corner.tcl
  set log $::env(RESULTS_DIR)/ready_hold_$corner.log
  set spef $::env(RESULTS_DIR)/eco_$corner.spef

  set channel [open $script w]
  puts $channel "suppress_message STA 1212"
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    puts $channel "read_liberty $library"
  }
  puts $channel "read_db $database"
  puts $channel "read_spef $spef"
  puts $channel "set ::env(SIGNOFF_MODE) func"
  puts $channel "set ::clock_tree_built 1"
  puts $channel "read_sdc $::env(SSS_SDC_FILE)"
  puts $channel "set_propagated_clock \[all_clocks\]"
  puts $channel [string map [list CORNER $corner DELAY $delay] {
set path [lindex [find_timing_paths -to [get_ports s_axis_tready] -path_delay DELAY] 0]
set register [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
set arrival [get_property [lindex [get_property $path points] end] arrival]
puts [format "ready_path CORNER %.4f %.4f %s" [get_property $path slack] $arrival $register]

# The rising edge, which a pad carries to the register clock pins that it drives
set delays {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getName] ne "sg13g2_buf_4" } {
    continue
  }
  if { ![string match clock_pad_* $name] && ![string match port_pad_* $name] } {
    continue
  }
  set output [get_property [get_pins $name/X] arrival_DELAY_rise]
  set input [get_property [get_pins $name/A] arrival_DELAY_rise]
  if { $output ne "" && $input ne "" } {
    lappend delays [expr { $output - $input }]
  }
}
if { [llength $delays] } {
  puts [format "clock_pads CORNER %d %.4f %.4f" [llength $delays] [tcl::mathfunc::min {*}$delays] \
    [tcl::mathfunc::max {*}$delays]]
} else {
  puts "clock_pads CORNER 0"
}
}]
  close $channel

  set threads [expr { [info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4 }]
  if { [catch { exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit $script >& $log }] } {
    utl::error FLW 99 "the $corner corner session on $database failed, see $log"
  }

  set channel [open $log]
  set text [read $channel]
  close $channel
  set number {[-+]?[0-9]+\.[0-9]+}
  if { ![regexp -line "^ready_path $corner ($number) ($number) (\\S+)\$" $text -> slack arrival register] } {
    utl::error FLW 99 "no s_axis_tready path read at the $corner corner, see $log"
  }
  if { ![regexp -line "^clock_pads $corner (\[0-9\]+) ($number) ($number)\$" $text -> count least largest] } {
    utl::error FLW 99 "no clock pad measured at the $corner corner, see $log"
  }
  return [dict create slack $slack arrival $arrival register $register count $count least $least \
    largest $largest]
}
