source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SSS_STAGE)
set sdc 2_floorplan.sdc
if {[file exists $::env(RESULTS_DIR)/$stage.sdc]} {
  set sdc $stage.sdc
}
load_design $stage.odb $sdc

# PARASITICS AND CLOCKS
set step [string index $stage 0]
set clocks "ideal clocks"
if {$step >= 4} {
  set_propagated_clock [all_clocks]
  set clocks "propagated clocks"
}
if {$step >= 6 && [file exists $::env(RESULTS_DIR)/6_final.spef]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set parasitics "extracted parasitics"
} elseif {$step >= 5} {
  estimate_parasitics -global_routing
  set parasitics "global-route parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

# Cells on a path, buffers and inverters included
proc cell_levels {path_end} {
  set levels 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      incr levels
    }
  }
  return [expr {$levels - 1}]
}

set report [open $::env(REPORTS_DIR)/timing_$stage.txt w]
puts $report "stage $stage, $parasitics, $clocks"
puts $report ""

# SUMMARY
foreach corner {slow fast} {
  puts $report [format "%-5s setup wns %8.3f ns  tns %10.3f ns  hold wns %8.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
puts $report ""

# CLOCK ARRIVAL AT THE REGISTERS
# The SDC helper measures each register's clock latency, as the port budgets do.
if {$step >= 4} {
  source /opt/signoff/sdc.tcl
  lassign [::clock_arrival::measure clk] name pins means
  foreach corner [dict keys $means] {
    set arrivals [lsort -real [lmap {pin corners} $pins {dict get $corners $corner}]]
    puts $report [format "%-5s clock arrival at %d registers: min %.3f  mean %.3f  max %.3f ns" $corner \
      [llength $arrivals] [expr {1e9 * [lindex $arrivals 0]}] [expr {1e9 * [dict get $means $corner]}] \
      [expr {1e9 * [lindex $arrivals end]}]]
  }
  puts $report ""
}

# WORST ENDPOINTS
puts $report [format "%-9s %6s  %-60s %s" slack levels endpoint startpoint]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "%9.3f %6d  %-60s %s" [get_property $path_end slack] [cell_levels $path_end] \
    [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
}
puts $report ""
puts $report [format "%-9s %6s  %-60s %s" "hold" levels endpoint startpoint]
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "%9.3f %6d  %-60s %s" [get_property $path_end slack] [cell_levels $path_end] \
    [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
}
close $report

# WORST PATHS
tee -quiet -append -file $::env(REPORTS_DIR)/timing_$stage.txt \
  {report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}}
tee -quiet -append -file $::env(REPORTS_DIR)/timing_$stage.txt \
  {report_checks -path_delay min -scenes fast -group_path_count 2 -format full_clock_expanded -fields {fanout cap slew}}
report_logic_depth_histogram
puts [exec cat $::env(REPORTS_DIR)/timing_$stage.txt]
