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
# read. Setup is reported at the slow corner and hold at the fast corner.
# One session of this script for a mode, corner and purpose (reference or timing); returns the
# text of its log.
proc run_session {mode corner purpose log} {
  set ::env(FLAT_TIMING_RUN) [list $mode $corner $purpose]
  catch {exec [info nameofexecutable] -no_init -exit -threads 4 $::flat_timing_script >& $log}
  set channel [open $log]
  set text [read $channel]
  close $channel
  return $text
}

if {![info exists ::env(FLAT_TIMING_RUN)]} {
  set ::flat_timing_script [info script]
  foreach file [list $top_netlist $tile_netlist $sdc $top_spef(slow) $top_spef(fast) $tile_spef(slow) $tile_spef(fast)] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
  file mkdir $work

  set failed 0
  foreach mode $modes {
    foreach corner {slow fast} {
      # The port budgets count from the register nearest the mean clock arrival of the top's own
      # registers, as in the top's sign-off, where the tiles and SRAMs are macros. A first
      # session finds it; with the tiles' registers counted, the mean would move later.
      set log $work/${mode}_${corner}_reference.log
      unset -nocomplain ::env(SSS_PORT_REFERENCE)
      set text [run_session $mode $corner reference $log]
      if {![regexp -line {^flat_timing_reference (\S+) (\S+) (\S+) (\S+)$} $text -> reference own_mean all_mean count]} {
        puts "flat_timing: $mode $corner found no reference register, see $log"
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
      set found [regexp -line {^flat_timing_slack (\S+) (\S+) (\S+) (\S+)$} $text -> run_mode run_corner check slack]
      if {!$found || ![string is double -strict $slack]} {
        regexp -line {^flat_timing: FAIL (.*)$} $text -> cause
        puts "flat_timing: $mode $corner gave no slack ([string range [expr {[info exists cause] ? $cause : "no result line"}] 0 120]), see $log"
        incr failed
        continue
      }
      set verdict [expr {$slack < 0.0 ? "VIOLATED" : "met"}]
      puts [format "%-6s %-5s %-6s worst slack %8.3f ns  %s" $mode $corner [expr {$check eq "max" ? "setup" : "hold"}] $slack $verdict]
      if {$slack < 0.0} {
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
set ::env(SIGNOFF_MODE) $mode
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ANNOTATION
# A tile SPEF read under the wrong path leaves the tile's nets bare and the timing optimistic,
# so an unannotated driver fails the run. The dummy loads that clock tree synthesis leaves drive no wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
set bare {}
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin] || [string match *clkload* $pin]} continue
  lappend bare $pin
}
if {[llength $bare]} {
  fail "[llength $bare] unannotated drivers in $mode at $corner, first [lrange $bare 0 9]"
}

# REFERENCE
# The register clock pins of the top's own flops (not in a tile, no macro), with the midpoint of
# their early and late rising arrivals: the mean of these, and the pin nearest it, whose name is
# written with its brackets escaped for get_pins.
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
