proc fail {message} {
  puts "clock_report: FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file normalize [file dirname [info script]]/..]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source [file join [file dirname [file normalize [info script]]] cell_liberty.tcl]

# LIMITS (ns, slow corner)
set stream_limit 1.5
set register_limit 4.6
set port_window 0.5
# The tile's tree and the top's tree to the tile pins, as derived from the built trees (Tile flow
# and constraints, section Tile constraints). From release 3.0 the tile's front end clocks through
# a second gate, behind a tree of sg13g2_buf_8, which took its latest registers to 1.735 ns
# (run r30b).
set tile_tree_limit 1.8
set tile_pin_limit 1.3
set tready_limit 2.5

# DATABASE AND VIEWS
set db [setting CLOCK_REPORT_DB]
if {$db eq "" || ![file readable $db]} {
  fail "set CLOCK_REPORT_DB to a readable database after clock tree synthesis"
}

read_liberty [cell_liberty slow_1p08V_125C]
foreach lib [setting CLOCK_REPORT_LIBS] {
  if {![file readable $lib]} {
    fail "cannot read $lib"
  }
  read_liberty $lib
}
if {[catch {read_db $db} message]} {
  fail "read_db: $message"
}

set block [ord::get_db_block]
set design [$block getName]
if {$design ni {sss_tile sss_top}} {
  fail "$db holds $design, not sss_tile or sss_top"
}

set tree_buffers 0
set macros {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]
  }
}
if {!$tree_buffers} {
  fail "$db has no clock tree buffer"
}
if {"RM_IHPSG13_1P_512x64_c2_bm_bist" in [dict values $macros]} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
}

# CONSTRAINTS AND PARASITICS
# The functional mode of the level's own SDC gives the clock, its uncertainty and the OCV derates.
set sdc [setting CLOCK_REPORT_SDC $root/constraints/$design.sdc]
if {![file readable $sdc]} {
  fail "cannot read $sdc"
}
set ::env(SIGNOFF_MODE) func
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set spef [setting CLOCK_REPORT_SPEF]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# REGISTER CLOCK PINS
# Late rising arrival. Clock gates and macros are not registers, and a tile's clk pin is reported
# on its own.
set latency {}
set tile_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [get_full_name [get_cells -of_objects $pin]]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  if {[dict exists $macros $inst]} {
    if {$cell eq "sss_tile"} {
      dict set tile_pins $inst $arrival
    }
    continue
  }
  if {[string match sg13g2_*lgcp_* $cell]} continue
  dict set latency $inst $arrival
}
if {![dict size $latency]} {
  fail "no register with a propagated clock arrival"
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}

lassign [stats [dict values $latency]] latency_min latency_max latency_mean

set misses 0
proc figure {name value {limit ""} {relation "<="}} {
  set line [format "%-36s %7.3f" $name $value]
  if {$limit ne ""} {
    if {[expr "$value $relation $limit"]} {
      append line [format "   limit %s %.3f" $relation $limit]
    } else {
      append line [format "   limit %s %.3f   MISS" $relation $limit]
      incr ::misses
    }
  }
  puts $line
}

puts "design $design"
puts "parasitics $parasitics"
puts "registers [dict size $latency]"

# TILE
if {$design eq "sss_tile"} {
  figure tile_insertion_min_ns $latency_min
  figure tile_insertion_max_ns $latency_max $tile_tree_limit
  figure tile_skew_ns [expr {$latency_max - $latency_min}]
  if {$misses} {
    fail "$misses figure(s) out of limit"
  }
  puts "clock_report: PASS"
  exit 0
}

# TOP PORT REGISTERS
# Case analysis leaves scan_en and test_mode without paths in functional mode.
proc register_of {pin} {
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $::latency $inst]} {
    return $inst
  }
  return ""
}

proc port_registers {ports} {
  set found {}
  set inputs [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set inst [register_of [get_property $path endpoint]]
      if {$inst ne ""} {
        dict set found $inst 1
      }
    }
  }
  if {[llength $outputs]} {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set inst [register_of [get_property $path startpoint]]
      if {$inst ne ""} {
        dict set found $inst 1
      }
    }
  }
  return [dict keys $found]
}

set stream_registers [port_registers s_axis_*]
if {![llength $stream_registers]} {
  fail "no register found on the s_axis_ ports"
}
set stream_max 0.0
foreach inst $stream_registers {
  set stream_max [expr {max($stream_max, [dict get $latency $inst])}]
}

set port_registers [port_registers [all_inputs -no_clocks]]
set port_registers [lsort -unique [concat $port_registers [port_registers [all_outputs]]]]
set port_offset 0.0
set port_worst ""
foreach inst $port_registers {
  set offset [expr {abs([dict get $latency $inst] - $latency_mean)}]
  if {$offset >= $port_offset} {
    set port_offset $offset
    set port_worst $inst
  }
}

# TILE CLOCK PINS
set tile_count [setting CLOCK_REPORT_TILE_COUNT 4]
if {[dict size $tile_pins] != $tile_count} {
  fail "found [dict size $tile_pins] sss_tile clk pins, expected $tile_count"
}
set tile_insertion [setting CLOCK_REPORT_TILE_INSERTION]
if {![string is double -strict $tile_insertion]} {
  fail "set CLOCK_REPORT_TILE_INSERTION to tile_insertion_max_ns of the tile's own report"
}

# TREADY FROM THE CLK PIN
# Counted from the clk port, so the insertion delay of the launching register is included.
set tready_paths [find_timing_paths -to [get_ports s_axis_tready] -path_delay max]
if {![llength $tready_paths]} {
  fail "no timed path to s_axis_tready"
}
set tready [get_property [lindex [get_property [lindex $tready_paths 0] points] end] arrival]

# REPORT
figure top_insertion_min_ns $latency_min
figure top_insertion_max_ns $latency_max $register_limit
figure top_insertion_mean_ns $latency_mean
figure top_skew_ns [expr {$latency_max - $latency_min}]
puts "stream_registers [llength $stream_registers]"
figure stream_insertion_max_ns $stream_max $stream_limit
puts "port_registers [llength $port_registers] (farthest from the mean: $port_worst)"
figure port_register_offset_max_ns $port_offset $port_window
set tile_pin_max 0.0
foreach inst [lsort [dict keys $tile_pins]] {
  set arrival [dict get $tile_pins $inst]
  figure "tile_clk_pin_ns $inst" $arrival $tile_pin_limit
  set tile_pin_max [expr {max($tile_pin_max, $arrival)}]
}
figure tile_insertion_given_ns $tile_insertion $tile_tree_limit
figure tile_register_insertion_max_ns [expr {$tile_pin_max + $tile_insertion}] $register_limit
figure tready_clock_to_port_ns $tready $tready_limit

if {$misses} {
  fail "$misses figure(s) out of limit"
}
puts "clock_report: PASS"
exit 0
