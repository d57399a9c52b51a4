# INPUT CHECK MARGINS
# write_timing_model sets the timing derates aside while it writes a view, so its setup and hold
# arcs carry no on-chip variation, and a parent's -cell_delay derates never reach a check arc.
# These procs time the same margins with the session's derates in force and write them into the
# view. A margin is the one write_timing_model defines: for setup the data delay less the capture
# clock latency plus the library setup time, for hold the clock latency less the data delay plus
# the library hold time, taken from the path with the least slack for each input edge.

# {type data_delay clock_latency library_margin}: the worst path of a report_checks argument list,
# read from the full report, whose figures carry all the digits asked for
proc check_path { arguments } {
  sta::redirect_string_begin
  report_checks {*}$arguments -format full_clock_expanded -digits 6
  set text [sta::redirect_string_end]
  if {[regexp {No paths found} $text]} {
    return {}
  }
  if {![regexp {Endpoint: \S+\s*\(([^)]*)\)} $text -> endpoint_kind]} {
    error "check_margins: unparsed path report for $arguments"
  }
  if {[string match "*output port*" $endpoint_kind]} {
    return [list output {} {} {}]
  }
  set block launch
  set port_arrival ""
  foreach line [split $text "\n"] {
    if {$block eq "launch"} {
      if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+\S+ \(in\)$} $line -> time]} {
        set port_arrival $time
      } elseif {[regexp {^\s+(-?[0-9.]+)\s+data arrival time} $line -> data_arrival]} {
        set block capture
        set edge ""
      }
    } elseif {$edge eq ""} {
      regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> edge
    } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+\S+} $line -> time]} {
      set clock_pin $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library (setup|hold|recovery|removal) time} $line -> value check]} {
      set library [expr {$check in {setup recovery} ? -$value : $value}]
      break
    }
  }
  if {$port_arrival eq "" || ![info exists data_arrival] || $edge eq "" || ![info exists clock_pin]
      || ![info exists library]} {
    error "check_margins: unparsed path report for $arguments"
  }
  return [list check [expr {$data_arrival - $port_arrival}] [expr {$clock_pin - $edge}] $library]
}

# {port {rise MARGIN fall MARGIN}}: margins in ns of every data input for one side (max or min)
proc input_check_margins { side } {
  set margins {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set path [check_path [list -${edge}_from $port -path_delay $side]]
      if {$path eq {}} {
        continue
      }
      lassign $path type data_delay clock_latency library
      if {$type ne "check"} {
        error "check_margins: the worst $side path from $name ends at an output port"
      }
      if {$side eq "max"} {
        dict set margins $name $edge [expr {$data_delay - $clock_latency + $library}]
      } else {
        dict set margins $name $edge [expr {$clock_latency - $data_delay + $library}]
      }
    }
  }
  return $margins
}

# Replace the constraint values of every setup_rising and hold_rising arc in a written view.
# Every arc must find its margin, and every margin must find its arc.
proc write_check_margins { path setup hold } {
  set input [open $path]
  set lines [split [read $input] "\n"]
  close $input

  set pin ""
  set check ""
  set edge ""
  set replaced 0
  set used {}
  set output {}
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
      set check ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set check ""
      set edge ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      switch -- $type {
        setup_rising { set check setup }
        hold_rising { set check hold }
        rising_edge - min_clock_tree_path - max_clock_tree_path { set check "" }
        default { error "check_margins: $path has a $type arc at $pin, which is not handled" }
      }
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    } elseif {$check ne "" && $edge ne "" && [regexp {^(\s*values\(")(-?[0-9.e+-]+)("\);.*)$} $line -> head value tail]} {
      set margins [expr {$check eq "setup" ? $setup : $hold}]
      if {![dict exists $margins $pin $edge]} {
        error "check_margins: no $check margin for $pin $edge in $path"
      }
      set line [format "%s%.5f%s" $head [dict get $margins $pin $edge] $tail]
      dict set used $check,$pin,$edge 1
      incr replaced
      set edge ""
    }
    lappend output $line
  }

  foreach check {setup hold} margins [list $setup $hold] {
    dict for {pin edges} $margins {
      foreach edge [dict keys $edges] {
        if {![dict exists $used $check,$pin,$edge]} {
          error "check_margins: $path has no $check arc for $pin $edge"
        }
      }
    }
  }
  set handle [open $path w]
  puts -nonewline $handle [join $output "\n"]
  close $handle
  return $replaced
}
