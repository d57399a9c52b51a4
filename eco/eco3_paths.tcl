# Worst slack at the pins that ECO 3 edits, from a sign-off run's layout and parasitics, one corner
# a session as sign-off times them. A pin that is not in the netlist prints "absent".
proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "eco3_paths: FAIL set $name"
    exit 1
  }
  return $::env($name)
}

set signoff_dir [setting PATHS_SIGNOFF]
set corner [setting PATHS_CORNER]
set tile [setting PATHS_TILE]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_name(slow) slow_1p08V_125C
set corner_name(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C

suppress_message STA 1212
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name($corner).lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner($corner).lib
read_liberty $tile/sss_tile_$corner.lib
read_db $signoff_dir/layout/final.odb
read_spef $signoff_dir/parasitics/$corner_name($corner).spef
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner_name($corner)
set ::clock_tree_built 1
read_sdc [setting PATHS_SDC]
set_propagated_clock [all_clocks]

# ENDPOINTS
# Data pins of the registers that the change loads, the two clock gates' enables and the port.
set endpoints {
  {u_selector/pick_limit\[3\]$_SDFF_PN1_/D}
  spare_44_flop/D
  spare_44_gate/GATE
  spare_17_flop/D
  spare_17_gate/GATE
  {site_data[35]}
}
puts [format "%-38s %-6s %9s %9s" endpoint corner setup hold]
foreach endpoint $endpoints {
  set pins [get_pins -quiet $endpoint]
  if { ![llength $pins] } {
    set pins [get_ports -quiet $endpoint]
  }
  if { ![llength $pins] } {
    puts [format "%-38s %-6s %9s %9s" $endpoint $corner absent absent]
    continue
  }
  set slack {}
  foreach delay { max min } {
    set path [find_timing_paths -to $pins -path_delay $delay]
    if { [llength $path] } {
      lappend slack [format %.3f [get_property [lindex $path 0] slack]]
    } else {
      lappend slack untimed
    }
  }
  puts [format "%-38s %-6s %9s %9s" $endpoint $corner {*}$slack]
}
