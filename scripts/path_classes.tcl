# SETTINGS
set level $::env(PATHS_LEVEL)
set corner [expr {[info exists ::env(PATHS_CORNER)] ? $::env(PATHS_CORNER) : "slow_1p08V_125C"}]
set delay [expr {[info exists ::env(PATHS_DELAY)] ? $::env(PATHS_DELAY) : "max"}]
set limit [expr {[info exists ::env(PATHS_SLACK)] ? $::env(PATHS_SLACK) : 0.0}]

# DESIGN
suppress_message STA 1212
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(PATHS_ODB)]} {
  read_db $::env(PATHS_ODB)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  read_db $::env(PATHS_RUN)/layout/final.odb
  read_spef $::env(PATHS_RUN)/parasitics/$corner.spef
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# CLASSES
proc pin_class {name is_port} {
  global level
  if {$is_port} {
    if {$level eq "sss_tile"} {
      return port
    }
    if {[string match s_axis_tready $name]} {
      return tready
    }
    if {[string match s_axis_* $name]} {
      return stream
    }
    return site
  }
  if {[string match */u_sram/* $name] || [string match *u_macro/* $name]} {
    return sram
  }
  if {[string match g_strip*.u_tile/* $name]} {
    return tile
  }
  return reg
}

proc path_class {start start_port end end_port} {
  global level
  set from [pin_class $start $start_port]
  set to [pin_class $end $end_port]
  if {$level eq "sss_tile"} {
    if {$from eq "port"} {
      return "tile inputs"
    }
    if {$to eq "port"} {
      return "tile outputs"
    }
    return "tile internal"
  }
  foreach kind {tready stream site} {
    if {$from eq $kind || $to eq $kind} {
      return "$kind ports"
    }
  }
  if {$from eq "sram"} {
    return "SRAM read"
  }
  if {$to eq "sram"} {
    return "SRAM write"
  }
  if {$from eq "tile"} {
    return "tile outputs"
  }
  if {$to eq "tile"} {
    return "tile inputs"
  }
  return "top internal"
}

# ENDPOINTS BY CLASS
set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
array set count {}
array set worst {}
array set total {}
foreach path $paths {
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set slack [get_property $path slack]
  set class [path_class $start [$start_pin is_top_level_port] $end [$end_pin is_top_level_port]]
  incr count($class)
  if {![info exists total($class)]} {
    set total($class) 0.0
  }
  set total($class) [expr {$total($class) + $slack}]
  if {![info exists worst($class)] || $slack < [lindex $worst($class) 0]} {
    set worst($class) [list $slack $start $end]
  }
  puts [format "endpoint %-14s %8.3f %s -> %s" [string map {" " _} $class] $slack $start $end]
}

puts "class summary ($level, $delay, $corner)"
foreach class [lsort [array names count]] {
  lassign $worst($class) slack start end
  puts [format "class %-14s endpoints %5d  tns %9.3f  worst %7.3f  %s -> %s" \
    [string map {" " _} $class] $count($class) $total($class) $slack $start $end]
}
puts "endpoints at or below $limit ns: [llength $paths]"
