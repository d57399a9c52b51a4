# SETTINGS
set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_VIEWS)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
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

# Logged command, ending the check on an error
proc captured {name command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$code} {
    verdict $name 0 $message
    puts "read_sdc: $::level $::mode $::corner FAIL"
    exit 1
  }
  return $log
}

# LIBRARIES
set corner_name(slow) slow_1p08V_125C
set corner_name(typ) typ_1p20V_25C
set corner_name(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C
captured cell_lib {read_liberty [cell_liberty $corner_name($corner)]}
if {$level eq "sss_top"} {
  captured sram_lib {read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib}
}

# NETLIST
# The top links the tile's own netlist, so that its constraints are checked on the whole block.
if {$level eq "sss_top"} {
  captured tile_netlist {read_verilog $::env(HANDOFF_TILE_VIEWS)/sss_tile.v}
}
captured netlist {read_verilog $views/$level.v}
set log [captured link {link_design $level}]
verdict link [expr {![regexp {Warning} $log]}] \
  "$level, [llength [get_cells -hierarchical *]] instances, [llength [get_ports *]] ports"

# CONSTRAINTS
set log [captured read_sdc {read_sdc $views/${level}_$mode.sdc}]
set unmatched [regexp -all -line {not found|no valid objects|matches nothing} $log]
set warnings [regexp -all -line {^Warning} $log]
verdict sdc_objects [expr {$warnings == 0}] \
  "${level}_$mode.sdc, $warnings warnings, $unmatched of them on objects that match nothing"
foreach clock [all_clocks] {
  puts [format "     %-18s %s period %.3f ns on %s" clock [get_name $clock] [get_property $clock period] \
    [get_full_name [get_property $clock sources]]]
}
verdict sdc_clocks [expr {[llength [all_clocks]] == 1}] "[llength [all_clocks]] clocks"

set log [captured check_setup {check_setup -verbose}]
set problems [regexp -all -line {^\S} $log]
verdict check_setup [expr {$problems == 0}] \
  "$problems kinds of problem (unconstrained endpoints, missing delays, unclocked registers, loops)"

# PARASITICS
# A SPEF object that the netlist lacks cuts its net's parasitics, so any warning fails.
proc read_parasitics {spef args} {
  set log [captured spef {read_spef {*}$args $spef}]
  return [regexp -all -line {^Warning} $log]
}

set warnings 0
set files {}
if {$level eq "sss_top"} {
  foreach tile [get_cells -filter "ref_name == sss_tile" *] {
    incr warnings [read_parasitics $::env(HANDOFF_TILE_VIEWS)/sss_tile_$corner.spef -path [get_full_name $tile]]
    lappend files "sss_tile_$corner.spef on [get_full_name $tile]"
  }
}
incr warnings [read_parasitics $views/${level}_$corner.spef]
lappend files ${level}_$corner.spef
verdict spef_read [expr {$warnings == 0}] "[join $files {, }], $warnings warnings"

# Drivers without a load (the tree's dummy loads) need no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set log [sta::redirect_string_end]
set unannotated 0
set open_outputs 0
set partial 0
set listed 0
set section none
foreach line [split $log "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partially]} {
    set section [expr {$partially eq "" ? "unannotated" : "partial"}]
    if {$section eq "partial"} {
      set partial $count
    }
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> pin]} {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {$loads > 0} {
      incr unannotated
      puts "     unannotated        $pin"
    } else {
      incr open_outputs
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> pin] && [incr listed] <= 10} {
    puts "     partially          $pin"
  }
}
verdict spef_annotation [expr {$unannotated == 0}] \
  "$unannotated unannotated drivers, $open_outputs more without a load, $partial partially annotated"

if {$failures} {
  puts "read_sdc: $level $mode $corner FAIL, $failures checks failed"
  exit 1
}
puts "read_sdc: $level $mode $corner PASS"
