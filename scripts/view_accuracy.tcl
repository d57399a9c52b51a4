# SETTINGS
set level $::env(ACCURACY_LEVEL)
set corner $::env(ACCURACY_CORNER)
set side $::env(ACCURACY_SIDE)
set views $::env(ACCURACY_VIEWS)
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source $root/scripts/cell_liberty.tcl
source $root/scripts/spef_annotation.tcl

# LIBRARIES
set corner_name(slow) slow_1p08V_125C
set corner_name(typ) typ_1p20V_25C
set corner_name(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C
read_liberty [cell_liberty $corner_name($corner)]
if {$level eq "sss_top"} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner($corner).lib
  read_liberty $::env(ACCURACY_TILE_VIEWS)/sss_tile_$corner.lib
}

# DESIGN
# The view side wraps one instance of the level's view, which the session derates as a parent
# does.
if {$side eq "netlist"} {
  read_verilog $views/$level.v
  link_design $level
  read_spef $views/${level}_$corner.spef
  check_annotation $views/${level}_$corner.spef
} elseif {$side eq "view"} {
  read_liberty $views/${level}_$corner.lib
  read_verilog $::env(ACCURACY_WRAPPER)
  link_design ${level}_view
  foreach port [get_ports *] {
    if {![llength [get_pins -quiet u_view/[get_name $port]]]} {
      error "view_accuracy: the view has no pin [get_name $port]"
    }
  }
} else {
  error "view_accuracy: unknown side $side"
}

# CONSTRAINTS
# Drivers and loads go first, because the SDC times the design to find its port reference, and
# OpenSTA keeps the delays of that update when a load is set after it.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ne "clk"} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]
set ::env(SSS_VIEWS) 1
set ::clock_tree_built 1
read_sdc $root/constraints/$level.sdc
if {[llength [all_inputs -no_clocks]] != [llength $data_inputs]} {
  error "view_accuracy: $level has clock ports other than clk"
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ARCS
# An input's figure is the arrival that its paths allow (arrival plus setup slack, or minus hold
# slack), so that the session's input budget drops out.
proc worst_path { arguments } {
  sta::redirect_string_begin
  report_checks {*}$arguments -format full -digits 6
  set text [sta::redirect_string_end]
  if {[regexp {No paths found} $text]} {
    return {}
  }
  if {![regexp {Endpoint: (\S+)\s*\(([^)]*)\)} $text -> endpoint endpoint_kind]
      || ![regexp {\n\s+(-?[0-9.]+)\s+data arrival time} $text -> arrival]
      || ![regexp {\n\s+(-?[0-9.]+)\s+slack \(} $text -> slack]} {
    error "view_accuracy: unparsed path report for $arguments"
  }
  set pin_arrival $arrival
  if {[string match "*input port*" [lindex [regexp -inline {Startpoint: [^\n]*} $text] 0]]
      && ![regexp {input external delay\n\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+\S+ \(in\)\n} $text -> pin_arrival]} {
    error "view_accuracy: no input port arrival in the path report for $arguments"
  }
  set type [expr {[string match "*output port*" $endpoint_kind] ? "output_delay" : "check"}]
  return [list $type $endpoint $pin_arrival $arrival $slack]
}

proc by_name { ports } {
  return [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $ports]
}

set data_names {}
foreach port $data_inputs {
  dict set data_names [get_full_name $port] 1
}

# Asynchronous register pins
set async_pins {}
set async_inputs {}
if {$side eq "netlist"} {
  set async_pins [get_pins -hierarchical -quiet {*/RESET_B */SET_B}]
  if {![llength $async_pins]} {
    error "view_accuracy: no asynchronous register pin found in $level"
  }
  foreach port [get_fanin -to $async_pins -startpoints_only -flat] {
    if {[dict exists $data_names [get_full_name $port]]} {
      lappend async_inputs [get_full_name $port]
    }
  }
}

set out [open $::env(ACCURACY_OUT) w]
foreach port [by_name [all_inputs]] {
  set name [get_full_name $port]
  if {![dict exists $data_names $name]} {
    puts $out "$name clock - none -"
    continue
  }
  set kinds {setup max {} hold min {}}
  if {$name in $async_inputs} {
    lappend kinds recovery max [list -to $async_pins] removal min [list -to $async_pins]
  }
  foreach {kind path_side to} $kinds {
    foreach edge {rise fall} {
      set path [worst_path [list -${edge}_from $port -path_delay $path_side {*}$to]]
      if {$path eq {}} {
        puts $out "$name $kind $edge none -"
        continue
      }
      lassign $path type endpoint pin_arrival arrival slack
      if {$type ne "check"} {
        puts $out "$name $kind $edge $type $endpoint"
        continue
      }
      set allowed [expr {$path_side eq "max" ? $pin_arrival + $slack : $pin_arrival - $slack}]
      puts $out [format "%s %s %s %.6f %s" $name $kind $edge $allowed $endpoint]
    }
  }
}
foreach port [by_name [all_outputs]] {
  set name [get_full_name $port]
  if {$side eq "netlist" && [worst_path [list -to $port]] eq {}} {
    set drivers {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"] {
      lappend drivers [get_property [get_cells -of_objects $pin] ref_name]
    }
    if {[llength $drivers] == 1 && [string match sg13g2_tie* [lindex $drivers 0]]} {
      puts $out "$name constant - none [lindex $drivers 0]"
      continue
    }
  }
  foreach {kind path_side} {output_max max output_min min} {
    foreach edge {rise fall} {
      set path [worst_path [list -${edge}_to $port -path_delay $path_side]]
      if {$path eq {}} {
        puts $out "$name $kind $edge none -"
        continue
      }
      lassign $path type endpoint pin_arrival arrival slack
      puts $out [format "%s %s %s %.6f %s" $name $kind $edge $arrival $endpoint]
    }
  }
}
close $out
puts "view_accuracy: $level $corner $side written to $::env(ACCURACY_OUT)"
