# SETTINGS
set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_VIEWS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source [file join [file dirname [file normalize [info script]]] cell_liberty.tcl]
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set failures 0

proc verdict {name ok text} {
  puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

# Logged read, failing on an error that the tool only logs
proc read_view {name command} {
  utl::teeStringBegin
  set code [catch {uplevel 1 $command} message]
  set log [utl::teeStringEnd]
  set errors [regexp -all -line {^\[ERROR} $log]
  set warnings [regexp -all -line {^\[WARNING} $log]
  if {$code} {
    puts $message
    incr errors
  }
  verdict $name [expr {$errors == 0}] "$errors errors, $warnings warnings"
  return $log
}

proc liberty_libraries {} {
  set libraries {}
  set iterator [sta::liberty_library_iterator]
  while {[$iterator has_next]} {
    lappend libraries [$iterator next]
  }
  $iterator finish
  return $libraries
}

# LEF
read_view tech_lef {read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef}
read_view cell_lef {read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef}
if {$level eq "sss_top"} {
  read_view sram_lef {read_lef $kit/sg13g2_sram/lef/$sram.lef}
  read_view tile_lef {read_lef $::env(HANDOFF_TILE_VIEWS)/sss_tile.lef}
}
read_view view_lef {read_lef $views/$level.lef}

set db [ord::get_db]
set master [$db findMaster $level]
if {$master eq "NULL"} {
  verdict lef_macro 0 "$views/$level.lef defines no macro $level"
  exit 1
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set signal_pins {}
set supply_pins {}
set empty_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    lappend signal_pins [$mterm getName]
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  if {$shapes == 0} {
    lappend empty_pins [$mterm getName]
  }
}
set obstruction_layers {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $obstruction_layers} {
    lappend obstruction_layers $layer
  }
}
verdict lef_macro [expr {[$master getType] eq "BLOCK"}] \
  [format "%s class %s, %.2f x %.2f um" $level [$master getType] $width $height]
verdict lef_pins [expr {[llength $signal_pins] > 0 && [llength $empty_pins] == 0}] \
  "[llength $signal_pins] signal pins, [llength $empty_pins] without a shape"
verdict lef_supply [expr {"VDD" in $supply_pins && "VSS" in $supply_pins}] \
  "supply pins [lsort $supply_pins]"
verdict lef_obstruction [expr {[llength $obstruction_layers] > 0}] \
  "obstructions on [join $obstruction_layers { }]"

# NETLIST WITH POWER PINS
# Linked before any Liberty is read, because the Liberty cells have no supply ports.
read_view pg_netlist {
  read_verilog $views/$level.pg.v
  link_design $level
}
set block [ord::get_db_block]
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
verdict pg_supply [expr {$open_supply == 0 && [$block findNet VDD] ne "NULL" && [$block findNet VSS] ne "NULL"}] \
  "$level.pg.v, [llength [$block getInsts]] instances, $open_supply supply pins without a net"

# LIBERTY
set corner_name(slow) slow_1p08V_125C
set corner_name(typ) typ_1p20V_25C
set corner_name(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C
set condition(slow) {1.08 125}
set condition(typ) {1.2 25}
set condition(fast) {1.32 -40}
define_corners slow typ fast
foreach corner {slow typ fast} {
  read_view cell_lib_$corner {read_liberty -corner $corner [cell_liberty $corner_name($corner)]}
  if {$level eq "sss_top"} {
    read_view sram_lib_$corner {read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib}
    read_view tile_lib_$corner {read_liberty -corner $corner $::env(HANDOFF_TILE_VIEWS)/sss_tile_$corner.lib}
  }

  # Every corner's view has the same library name, so the view is the library read last.
  set file $views/${level}_$corner.lib
  set before [liberty_libraries]
  set log [read_view view_lib_$corner {read_liberty -corner $corner $file}]
  set library [lindex [lmap library [liberty_libraries] {expr {$library in $before ? [continue] : $library}}] 0]
  if {$library eq ""} {
    verdict lib_cell_$corner 0 "$file loaded no library"
    continue
  }
  set cell [$library find_liberty_cell $level]
  if {$cell eq "NULL"} {
    verdict lib_cell_$corner 0 "$file has no cell $level"
    continue
  }

  # Operating point from the header
  set stream [open $file]
  set header [read $stream 4000]
  close $stream
  regexp {nom_voltage\s*:\s*([-0-9.]+)} $header -> voltage
  regexp {nom_temperature\s*:\s*([-0-9.]+)} $header -> temperature
  set expected $condition($corner)
  verdict lib_condition_$corner \
    [expr {[info exists voltage] && [info exists temperature]
           && $voltage == [lindex $expected 0] && $temperature == [lindex $expected 1]}] \
    "[$library name] at [expr {[info exists voltage] ? $voltage : {?}}] V, [expr {[info exists temperature] ? $temperature : {?}}] C"
  unset -nocomplain voltage temperature

  # Pins against the LEF
  set lib_pins {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend lib_pins [[$members next] name]
      }
      $members finish
    } else {
      lappend lib_pins [$port name]
    }
  }
  $iterator finish
  set supply_as_signal {}
  foreach pin $supply_pins {
    set index [lsearch -exact $lib_pins $pin]
    if {$index >= 0} {
      lappend supply_as_signal $pin
      set lib_pins [lreplace $lib_pins $index $index]
    }
  }
  set missing_in_lib [lmap pin $signal_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
  set missing_in_lef [lmap pin $lib_pins {expr {$pin in $signal_pins ? [continue] : $pin}}]
  verdict lib_pins_$corner [expr {[llength $missing_in_lib] == 0 && [llength $missing_in_lef] == 0}] \
    "[llength $lib_pins] signal pins, [concat [llength $missing_in_lef] not in the LEF [lrange $missing_in_lef 0 7]],\
     [concat [llength $missing_in_lib] of the LEF not in the Liberty [lrange $missing_in_lib 0 7]]"
  if {[llength $supply_as_signal]} {
    puts "NOTE [format %-18s lib_supply_$corner] [join $supply_as_signal { }] declared as signal pins, not pg_pin"
  }

  # Arcs
  set arc_sets [$cell timing_arc_sets]
  set arcs 0
  set timed_pins {}
  foreach arc_set $arc_sets {
    incr arcs [llength [$arc_set timing_arcs]]
    foreach port [list [$arc_set from] [$arc_set to]] {
      if {$port ne "NULL"} {
        lappend timed_pins [$port name]
      }
    }
  }
  set timed_pins [lsort -unique $timed_pins]
  set untimed [lmap pin $lib_pins {expr {[lsearch -sorted -exact $timed_pins $pin] >= 0 ? [continue] : $pin}}]
  verdict lib_arcs_$corner [expr {$arcs > 0}] \
    [concat "[llength $arc_sets] arc sets, $arcs arcs," [llength $untimed] pins without an arc [lrange $untimed 0 7]]
}

if {$failures} {
  puts "read_views: $level FAIL, $failures checks failed"
  exit 1
}
puts "read_views: $level PASS"
