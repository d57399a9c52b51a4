# Run as: ACCURACY_LEVEL=sss_tile ACCURACY_CORNER=fast ACCURACY_SIDE=netlist|view
#   ACCURACY_VIEWS=build/handoff/sss_tile [ACCURACY_TILE_VIEWS=build/handoff/sss_tile]
#   [ACCURACY_WRAPPER=wrapper.v] ACCURACY_OUT=arcs.txt sta -no_init -exit scripts/view_accuracy.tcl
set level $::env(ACCURACY_LEVEL)
set corner $::env(ACCURACY_CORNER)
set side $::env(ACCURACY_SIDE)
set views $::env(ACCURACY_VIEWS)
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source $root/scripts/cell_liberty.tcl

# LIBRARIES
set corner_name(slow) slow_1p08V_125C
set corner_name(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
read_liberty [cell_liberty $corner_name($corner)]
if {$level eq "sss_top"} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner($corner).lib
  read_liberty $::env(ACCURACY_TILE_VIEWS)/sss_tile_$corner.lib
}

# DESIGN
# The netlist side is the hand-off netlist with the hand-off SPEF of the corner. The view side is
# a wrapper with the same ports around one instance of the level's Liberty view.
if {$side eq "netlist"} {
  read_verilog $views/$level.v
  link_design $level
  read_spef $views/${level}_$corner.spef
} elseif {$side eq "view"} {
  read_liberty $views/${level}_$corner.lib
  read_verilog $::env(ACCURACY_WRAPPER)
  link_design ${level}_view
} else {
  error "view_accuracy: unknown side $side"
}

# CONSTRAINTS
# The mode in which the views are written (scan_en and test_mode free, the clock propagated from
# the clk pin with no driver on it), with the SDC's drivers and loads on both sides. Drivers and
# loads go first, because the SDC times the design to find its port reference, and OpenSTA keeps
# the delays of that update when a load is set after it.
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
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
if {[info exists ::env(ACCURACY_NO_DERATE)]} {
  unset_timing_derate
}

# ARCS
# For each output, the latest and earliest arrival at the pin. For each input, the latest and the
# earliest arrival at the pin that its paths allow (arrival plus setup slack, arrival minus hold
# slack), so that the input budget of the session does not enter the figure.
proc path_figures { port side } {
  sta::redirect_string_begin
  report_checks {*}$side -path_delay $::check_side -format json -digits 6
  set text [sta::redirect_string_end]
  if {![regexp {"slack": *(-?[0-9.e+-]+)} $text -> slack]} {
    return ""
  }
  if {![regexp {"data_arrival_time": *(-?[0-9.e+-]+)} $text -> arrival]
      || ![regexp {"source_path": *\[\s*\{[^\}]*"arrival": *(-?[0-9.e+-]+)} $text -> pin_arrival]} {
    error "view_accuracy: unparsed path report for [get_full_name $port]"
  }
  return [list [expr {$slack * 1e9}] [expr {$arrival * 1e9}] [expr {$pin_arrival * 1e9}]]
}

set out [open $::env(ACCURACY_OUT) w]
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $data_inputs] {
  foreach ::check_side {max min} {
    set figures [path_figures $port [list -from $port]]
    if {$figures eq ""} {
      puts $out "[get_full_name $port] input $::check_side none"
      continue
    }
    lassign $figures slack arrival pin_arrival
    set allowed [expr {$::check_side eq "max" ? $pin_arrival + $slack : $pin_arrival - $slack}]
    puts $out "[get_full_name $port] input $::check_side $allowed"
  }
}
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [all_outputs]] {
  foreach ::check_side {max min} {
    set figures [path_figures $port [list -to $port]]
    if {$figures eq ""} {
      puts $out "[get_full_name $port] output $::check_side none"
      continue
    }
    puts $out "[get_full_name $port] output $::check_side [lindex $figures 1]"
  }
}
close $out
puts "view_accuracy: $level $corner $side written to $::env(ACCURACY_OUT)"
