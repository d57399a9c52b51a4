# VIEW ARCS
# write_timing_model sets the derates aside, so its check arcs carry no on-chip variation, and a
# parent's cell derates never reach a check arc. The margins are timed again here with the
# derates in force and written into the view.

# Worst path from the full report
proc check_path { arguments } {
  sta::redirect_string_begin
  report_checks {*}$arguments -format full_clock_expanded -digits 6
  set text [sta::redirect_string_end]
  if {[regexp {No paths found} $text]} {
    return {}
  }
  if {![regexp {Endpoint: \S+\s*\(([^)]*)\)} $text -> endpoint_kind]} {
    error "view_arcs: unparsed path report for $arguments"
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
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \(ideal\)} $line -> latency]} {
      set clock_pin [expr {$edge + $latency}]
    } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+\S+} $line -> time]} {
      set clock_pin $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library (setup|hold|recovery|removal) time} $line -> value check]} {
      set library [expr {$check in {setup recovery} ? -$value : $value}]
      break
    }
  }
  if {$port_arrival eq "" || ![info exists data_arrival] || $edge eq "" || ![info exists clock_pin]
      || ![info exists library]} {
    error "view_arcs: unparsed path report for $arguments"
  }
  return [list check [expr {$data_arrival - $port_arrival}] [expr {$clock_pin - $edge}] $library]
}

# Check margins of every data input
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
        error "view_arcs: the worst $side path from $name ends at an output port"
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

# Earliest-to-latest spread at each output
proc output_spreads {} {
  set spreads {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set arrivals {}
      foreach side {max min} {
        sta::redirect_string_begin
        report_checks -${edge}_to $port -path_delay $side -format full -digits 6
        set text [sta::redirect_string_end]
        if {[regexp {No paths found} $text]} {
          break
        }
        if {![regexp {\n\s+(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
          error "view_arcs: unparsed $side path report to $name"
        }
        lappend arrivals $arrival
      }
      if {[llength $arrivals] == 2} {
        dict set spreads $name $edge [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]
      }
    }
  }
  return $spreads
}

# VIEW REWRITE
# A clock-to-output arc with more than 0.5 ps between its earliest and latest path is split in
# two, conditioned on clk and !clk, because OpenSTA keeps two arcs between the same pins only
# under different conditions. Nothing holds clk constant, so both arcs stay enabled.
proc write_view_arcs { path setup hold spreads } {
  set input [open $path]
  set lines [split [read $input] "\n"]
  close $input

  set pin ""
  set group {}
  set depth 0
  set used {}
  set split 0
  set output {}
  foreach line $lines {
    if {$group eq {}} {
      regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin
      if {![regexp {^\s*timing\(\)\s*\{} $line]} {
        lappend output $line
        continue
      }
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }

    if {![regexp {timing_type\s*:\s*(\w+)\s*;} [join $group "\n"] -> type]} {
      error "view_arcs: $path has a timing group without a type at $pin"
    }
    switch -- $type {
      setup_rising - hold_rising {
        set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
        set margins [expr {$check eq "setup" ? $setup : $hold}]
        set edge ""
        set rewritten {}
        foreach entry $group {
          regexp {^\s*(rise|fall)_constraint\(} $entry -> edge
          if {$edge ne "" && [regexp {^(\s*values\(")(-?[0-9.e+-]+)("\);.*)$} $entry -> head value tail]} {
            if {![dict exists $margins $pin $edge]} {
              error "view_arcs: no $check margin for $pin $edge in $path"
            }
            set entry [format "%s%.5f%s" $head [dict get $margins $pin $edge] $tail]
            dict set used $check,$pin,$edge 1
            set edge ""
          }
          lappend rewritten $entry
        }
        lappend output {*}$rewritten
      }
      rising_edge {
        set spread_rise [expr {[dict exists $spreads $pin rise] ? [dict get $spreads $pin rise] : 0}]
        set spread_fall [expr {[dict exists $spreads $pin fall] ? [dict get $spreads $pin fall] : 0}]
        if {max($spread_rise, $spread_fall) <= 0.0005} {
          lappend output {*}$group
        } else {
          set latest {}
          set earliest {}
          set table ""
          foreach entry $group {
            if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $entry -> table]} {
            } elseif {[regexp {^\s*values\("([^"]*)"\)} $entry -> values]
                      && $table in {cell_rise cell_fall}} {
              set shift [expr {$table eq "cell_rise" ? $spread_rise : $spread_fall}]
              set shifted {}
              foreach value [split $values ,] {
                lappend shifted [format "%.5f" [expr {$value - max($shift, 0)}]]
              }
              regsub {values\("[^"]*"\)} $entry "values(\"[join $shifted ,]\")" entry_earliest
              lappend latest $entry
              lappend earliest $entry_earliest
              continue
            }
            lappend latest $entry
            lappend earliest $entry
            if {[regexp {^(\s*)timing_type\s*:} $entry -> indent]} {
              lappend latest "${indent}when : \"clk\";"
              lappend earliest "${indent}when : \"!clk\";"
            }
          }
          lappend output {*}$latest {*}$earliest
          incr split
        }
      }
      min_clock_tree_path - max_clock_tree_path {
        lappend output {*}$group
      }
      default {
        error "view_arcs: $path has a $type arc at $pin, which is not handled"
      }
    }
    set group {}
  }
  if {$group ne {}} {
    error "view_arcs: $path ends inside a timing group"
  }

  foreach check {setup hold} margins [list $setup $hold] {
    dict for {pin edges} $margins {
      foreach edge [dict keys $edges] {
        if {![dict exists $used $check,$pin,$edge]} {
          error "view_arcs: $path has no $check arc for $pin $edge"
        }
      }
    }
  }
  set handle [open $path w]
  puts -nonewline $handle [join $output "\n"]
  close $handle
  return [list [dict size $used] $split]
}
