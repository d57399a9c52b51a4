proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file normalize [file dirname [info script]]/..]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source [file join [file dirname [file normalize [info script]]] cell_liberty.tcl]
set work [file normalize [setting FLAT_WORK $root/build/checks/flat_timing]]

set top_netlist [setting FLAT_TOP_NETLIST $root/build/signoff/sss_top/layout/final.v]
set tile_netlist [setting FLAT_TILE_NETLIST $root/build/signoff/sss_tile/layout/final.v]
set sdc [setting FLAT_SDC $root/constraints/sss_top.sdc]
set tile_sdc [setting FLAT_TILE_SDC $root/constraints/sss_tile.sdc]
set modes [setting FLAT_MODES {func shift}]
set tile_count [setting FLAT_TILE_COUNT 4]

# Sign-off names its SPEF files by the kit's corner.
set spef_name(slow) slow_1p08V_125C.spef
set spef_name(fast) fast_1p32V_m40C.spef
foreach corner {slow fast} {
  set top_spef($corner) [setting FLAT_TOP_SPEF_[string toupper $corner] $root/build/signoff/sss_top/parasitics/$spef_name($corner)]
  set tile_spef($corner) [setting FLAT_TILE_SPEF_[string toupper $corner] $root/build/signoff/sss_tile/parasitics/$spef_name($corner)]
}

# RUNS
# Every mode and corner gets a session of its own, because the SDC picks its mode when it is
# read.
proc run_session {mode corner purpose log} {
  set ::env(FLAT_TIMING_RUN) [list $mode $corner $purpose]
  catch {exec [info nameofexecutable] -no_init -exit -threads [sta::thread_count] $::flat_timing_script >& $log}
  set channel [open $log]
  set text [read $channel]
  close $channel
  return $text
}

if {![info exists ::env(FLAT_TIMING_RUN)]} {
  set ::flat_timing_script [info script]
  foreach file [list $top_netlist $tile_netlist $sdc $tile_sdc $top_spef(slow) $top_spef(fast) $tile_spef(slow) $tile_spef(fast)] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
  file mkdir $work

  set failed 0
  foreach mode $modes {
    foreach corner {slow fast} {
      # The port budgets count from the register nearest the mean of the top's own registers, as
      # in the top's sign-off, where the tiles are macros. A first session finds that register.
      set log $work/${mode}_${corner}_reference.log
      unset -nocomplain ::env(SSS_PORT_REFERENCE)
      set text [run_session $mode $corner reference $log]
      if {![regexp -line {^flat_timing_reference (\S+) (\S+) (\S+) (\S+)$} $text -> reference own_mean all_mean count]} {
        set cause "no result line"
        regexp -line {^flat_timing: FAIL (.*)$} $text -> cause
        puts "flat_timing: $mode $corner found no reference register ([string range $cause 0 120]), see $log"
        incr failed
        continue
      }
      puts [format "%-6s %-5s port budgets from %s: mean of the top's %d registers %.3f ns (%.3f ns with the tiles')" \
        $mode $corner $reference $count $own_mean $all_mean]

      set log $work/${mode}_$corner.log
      set ::env(SSS_PORT_REFERENCE) $reference
      set text [run_session $mode $corner timing $log]
      unset ::env(SSS_PORT_REFERENCE)
      unset -nocomplain cause
      regexp -line {^flat_timing: FAIL (.*)$} $text -> cause
      set cause [string range [expr {[info exists cause] ? $cause : "no result line"}] 0 120]

      set found [regexp -line {^flat_timing_slack (\S+) (\S+) (\S+) (\S+)$} $text -> run_mode run_corner check slack]
      if {!$found || ![string is double -strict $slack]} {
        puts "flat_timing: $mode $corner gave no slack ($cause), see $log"
        incr failed
      } else {
        set verdict [expr {$slack < 0.0 ? "VIOLATED" : "met"}]
        puts [format "%-6s %-5s %-6s worst slack %8.3f ns  %s" $mode $corner [expr {$check eq "max" ? "setup" : "hold"}] $slack $verdict]
        if {$slack < 0.0} {
          incr failed
        }
      }

      # Tile inputs against their budgets
      if {![regexp -line {^flat_timing_inputs (\d+) (\d+) (\d+)$} $text -> timed constant misses]} {
        puts "flat_timing: $mode $corner gave no tile input arrivals ($cause), see $log"
        incr failed
        continue
      }
      set side [expr {$corner eq "slow" ? "latest" : "earliest"}]
      puts [format "%-6s %-5s tile inputs, %s arrival from the mean clock arrival of the tile's registers" $mode $corner $side]
      foreach {line tile registers mean} [regexp -all -inline -line {^flat_timing_tile_mean (\S+) (\S+) (\S+)$} $text] {
        puts [format "  %-18s %5d registers, mean %.3f ns" $tile $registers $mean]
      }
      puts [format "  %-18s %5s %8s %8s  %-18s %s" group pins arrival budget tile pin]
      foreach {line group pins group_miss arrival budget tile pin} [regexp -all -inline -line \
          {^flat_timing_group (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $text] {
        set verdict met
        if {$group_miss} {
          set verdict "MISS ($group_miss [expr {$group_miss == 1 ? "pin" : "pins"}])"
        }
        puts [format "  %-18s %5d %8.3f %8.3f  %-18s %-22s %s" $group $pins $arrival $budget $tile $pin $verdict]
      }
      foreach {line group pins values} [regexp -all -inline -line {^flat_timing_constant (\S+) (\S+) (.*)$} $text] {
        puts [format "  %-18s %5d %8s" $group $pins "held at [join $values " and "]"]
      }
      puts [format "%-6s %-5s %d pins timed, %d held constant, %d beyond the budget" $mode $corner $timed $constant $misses]
      if {$misses} {
        incr failed
      }
    }
  }
  unset ::env(FLAT_TIMING_RUN)
  if {$failed} {
    fail "$failed run(s) violated or did not run, reports in $work"
  }
  puts "flat_timing: PASS"
  exit 0
}

# ONE SESSION
lassign $::env(FLAT_TIMING_RUN) mode corner purpose
set check [expr {$corner eq "slow" ? "max" : "min"}]
set ::env(SIGNOFF_MODE) $mode

# TILE BUDGETS
# The tile's SDC runs in an interpreter of its own that records get_ports and set_input_delay
# and ignores every other command, so the budgets stand in that file alone.
set channel [open $tile_sdc]
set tile_sdc_text [read $channel]
close $channel
set reader [interp create]
$reader eval {
  set input_delays {}
  rename source {}
  proc unknown {args} {}
  proc get_ports {patterns} {
    return $patterns
  }
  proc set_input_delay {args} {
    set sides {min max}
    set values {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      switch -- $word {
        -min - -max { set sides [list [string range $word 1 end]] }
        -clock - -reference_pin { incr i }
        default { lappend values $word }
      }
    }
    lappend ::input_delays [list $sides {*}$values]
  }
}
if {[catch {$reader eval $tile_sdc_text} message]} {
  fail "$tile_sdc does not evaluate in $mode: $message"
}
# The SDC keeps the mode that it took from SIGNOFF_MODE in the variable mode.
if {![$reader eval {info exists mode}] || [$reader eval {set mode}] ne $mode} {
  fail "$tile_sdc did not take the mode $mode"
}
set input_delays {}
foreach entry [$reader eval {set input_delays}] {
  if {[llength $entry] != 3 || ![string is double -strict [lindex $entry 1]]} {
    fail "cannot parse set_input_delay [lrange $entry 1 end] in $tile_sdc"
  }
  lappend input_delays $entry
}
interp delete $reader

# The last matching set_input_delay of the side wins, as in the SDC.
proc tile_budget {port side} {
  set budget ""
  foreach entry $::input_delays {
    lassign $entry sides delay patterns
    if {$side ni $sides} continue
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
        set budget $delay
      }
    }
  }
  return $budget
}

# LIBRARIES AND NETLISTS
if {$corner eq "slow"} {
  read_liberty [cell_liberty slow_1p08V_125C]
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
} else {
  read_liberty [cell_liberty fast_1p32V_m40C]
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
}

# The tile is linked from its own netlist in every instance, so no tile Liberty is read.
read_verilog $tile_netlist
read_verilog $top_netlist
link_design sss_top

set tiles [get_cells -hierarchical -filter "ref_name == sss_tile"]
if {[llength $tiles] != $tile_count} {
  fail "found [llength $tiles] sss_tile instances, expected $tile_count"
}

# PARASITICS
read_spef $top_spef($corner)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef($corner)
}

# CONSTRAINTS
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ANNOTATION
# A tile SPEF read under the wrong path leaves the tile's nets bare and the timing optimistic,
# so an unannotated driver fails the run. A driver with no load drives no wire: the dummy loads
# of the clock tree and the spare gates.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
set bare {}
set open 0
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net eq "" || (![llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
    && ![llength [get_ports -quiet -of_objects $net]])} {
    incr open
    continue
  }
  lappend bare $pin
}
puts "flat_timing: $open unannotated drivers with no load left out in $mode at $corner"
if {[llength $bare]} {
  fail "[llength $bare] unannotated drivers in $mode at $corner, first [lrange $bare 0 9]"
}

# REFERENCE
# Midpoint of the early and late rising arrival at each of the top's own flops
if {$purpose eq "reference"} {
  set prefixes [lmap tile $tiles { string cat [get_full_name $tile] / }]
  set arrivals {}
  set all_sum 0.0
  set all_count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    set all_sum [expr {$all_sum + $arrival}]
    incr all_count
    if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set in_tile 0
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set in_tile 1
        break
      }
    }
    if {!$in_tile} {
      lappend arrivals [list $name $arrival]
    }
  }
  if {![llength $arrivals]} {
    fail "no register of the top's own in $mode at $corner"
  }
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set ranked [lmap entry $arrivals { list [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 0] }]
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  set escaped [string map {[ \\[ ] \\]} $nearest]
  if {[llength [get_pins -quiet $escaped]] != 1} {
    fail "the reference pin $nearest is not found again as $escaped"
  }
  puts "flat_timing_reference $escaped $mean [expr {$all_sum / $all_count}] [llength $arrivals]"
  exit 0
}

# REPORTS
report_checks -path_delay $check -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins} -digits 3
report_tns -$check -digits 3

set paths [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  fail "no constrained path in $mode at $corner"
}
puts "flat_timing_slack $mode $corner $check [get_property [lindex $paths 0] slack]"

# TILE REGISTERS
foreach tile $tiles {
  set tile_name [get_full_name $tile]
  set clock_sum($tile_name) 0.0
  set clock_count($tile_name) 0
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  foreach tile_name [array names clock_sum] {
    if {[string first $tile_name/ $name] == 0} {
      set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
      set clock_sum($tile_name) [expr {$clock_sum($tile_name) + $arrival}]
      incr clock_count($tile_name)
      break
    }
  }
}
foreach tile_name [lsort [array names clock_sum]] {
  if {!$clock_count($tile_name)} {
    fail "no register with a clock arrival in $tile_name"
  }
  set tile_mean($tile_name) [expr {$clock_sum($tile_name) / $clock_count($tile_name)}]
  puts [format "flat_timing_tile_mean %s %d %.4f" $tile_name $clock_count($tile_name) $tile_mean($tile_name)]
}

# TILE INPUTS
# A hierarchical pin has no arrival, so the earliest load inside the tile stands for it. That
# reads a few picoseconds late, where the top's driver would read early by the whole route.
set timed 0
set constant 0
set misses 0
set worst {}
set group_pins {}
set group_misses {}
set held_pins {}
set held_values {}
foreach tile $tiles {
  set tile_name [get_full_name $tile]
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    set port [string range [get_full_name $pin] [string length $tile_name/] end]
    if {$port eq "clk"} continue
    set group [regsub {\[\d+\]$} $port {}]
    set budget [tile_budget $port $check]
    if {![string is double -strict $budget]} {
      fail "$tile_sdc gives $port no $check input delay in $mode"
    }
    set loads [get_pins -of_objects [[$pin term] net] -filter "direction == input"]
    if {![llength $loads]} {
      fail "$tile_name/$port has no load inside the tile"
    }

    set first ""
    foreach load $loads {
      set early [expr {min([get_property $load arrival_min_rise], [get_property $load arrival_min_fall])}]
      if {abs($early) > 1e6} continue
      if {$first eq "" || $early < $first_early} {
        set first $load
        set first_early $early
      }
    }

    # A pin without an arrival must be held by case analysis or by a tie cell.
    if {$first eq ""} {
      set value [sta::pin_sim_logic_value [lindex $loads 0]]
      if {$value ni {0 1}} {
        fail "$tile_name/$port has no arrival in $mode at $corner and is not constant"
      }
      incr constant
      dict incr held_pins $group
      dict set held_values $group $value 1
      puts "flat_timing_pin $tile_name $port [get_full_name [lindex $loads 0]] constant $value"
      continue
    }

    if {$check eq "min"} {
      set arrival [expr {$first_early - $tile_mean($tile_name)}]
      set margin [expr {$arrival - $budget}]
    } else {
      set late [expr {max([get_property $first arrival_max_rise], [get_property $first arrival_max_fall])}]
      set arrival [expr {$late - $tile_mean($tile_name)}]
      set margin [expr {$budget - $arrival}]
    }
    incr timed
    dict incr group_pins $group
    set verdict met
    if {$margin < 0.0} {
      set verdict MISS
      incr misses
      dict incr group_misses $group
    }
    puts [format "flat_timing_pin %s %s %s %.4f %.4f %s" $tile_name $port [get_full_name $first] $arrival $budget $verdict]
    if {![dict exists $worst $group] || $margin < [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $margin $arrival $budget $tile_name $port]
    }
  }
}

foreach group [lsort [dict keys $worst]] {
  lassign [dict get $worst $group] margin arrival budget tile_name port
  set group_miss [expr {[dict exists $group_misses $group] ? [dict get $group_misses $group] : 0}]
  puts [format "flat_timing_group %s %d %d %.4f %.4f %s %s" $group [dict get $group_pins $group] $group_miss \
    $arrival $budget $tile_name $port]
}
foreach group [lsort [dict keys $held_pins]] {
  puts "flat_timing_constant $group [dict get $held_pins $group] [lsort [dict keys [dict get $held_values $group]]]"
}
if {!$timed} {
  fail "no tile input has an arrival in $mode at $corner"
}
puts "flat_timing_inputs $timed $constant $misses"
