source [file join [file dirname [file normalize [info script]]] mapping_table.tcl]
set group_size 16
set failures 0

proc verdict {name ok text} {
  puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc stop {message} {
  puts "spare_list: FAIL $message"
  exit 1
}

# DATABASE
if {![info exists ::env(SPARE_LIST_DB)]} {
  stop "SPARE_LIST_DB is not set"
}
if {[catch {read_db $::env(SPARE_LIST_DB)} message]} {
  stop "read_db: $message"
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set spares {}
set instances {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_\w+$} [$inst getName] -> group]} {
    dict set instances [$inst getName] $inst
    set location [$inst getLocation]
    dict set spares [$inst getName] [list $group [[$inst getMaster] getName] \
      [format %.3f [expr {double([lindex $location 0]) / $micron}]] \
      [format %.3f [expr {double([lindex $location 1]) / $micron}]] [$inst getOrient]]
  }
}
set database_groups [llength [lsort -unique [lmap {name fields} $spares {lindex $fields 0}]]]

# MAPPING TABLE
# An ECO's mapping table (SPARE_LIST_USED) gives instance, pin and net, with "-" for a pin left
# open. The list then has a last column that marks every spare cell that the table names as used
# and every other as spare. Names in the table do not escape brackets.
set mapping {}
set mapping_faults {}
set used {}
if {[info exists ::env(SPARE_LIST_USED)]} {
  if {[catch {read_mapping_table $::env(SPARE_LIST_USED) mapping_faults} mapping]} {
    stop "cannot read $::env(SPARE_LIST_USED)"
  }
  foreach key [dict keys $mapping] {
    set name [lindex $key 0]
    if {[dict exists $spares $name]} {
      dict set used $name 1
    } elseif {[regexp {^spare_\d+_\w+$} $name]} {
      lappend mapping_faults "$name is not in the database"
    }
  }
}
set columns {group instance master x_um y_um orientation}
if {[info exists ::env(SPARE_LIST_USED)]} {
  lappend columns use
}

# WRITE
if {[info exists ::env(SPARE_LIST_OUT)]} {
  if {![dict size $spares]} {
    stop "$::env(SPARE_LIST_DB) holds no spare cell"
  }
  if {[llength $mapping_faults]} {
    stop "$::env(SPARE_LIST_USED): [lindex $mapping_faults 0]"
  }
  set file [open $::env(SPARE_LIST_OUT) w]
  set layout "%-10s %-22s %-22s %12s %12s %-11s %s"
  puts $file [string trimright [format $layout {*}[lrange $columns 0 5] [lindex $columns 6]]]
  foreach name [lsort -dictionary [dict keys $spares]] {
    lassign [dict get $spares $name] group master x y orient
    set use [expr {![info exists ::env(SPARE_LIST_USED)] ? "" : [dict exists $used $name] ? "used" : "spare"}]
    puts $file [string trimright [format $layout $group $name $master $x $y $orient $use]]
  }
  close $file
  puts "spare_list: [dict size $spares] cells in $database_groups groups, [dict size $used] used, written to $::env(SPARE_LIST_OUT)"
  exit 0
}

# READ BACK
# The list against the hand-off netlist (instance and master) and against the database (group
# count, location and orientation).
foreach name {SPARE_LIST_CHECK SPARE_LIST_NETLIST} {
  if {![info exists ::env($name)]} {
    stop "set SPARE_LIST_OUT, or SPARE_LIST_CHECK and SPARE_LIST_NETLIST"
  }
  if {![file readable $::env($name)]} {
    stop "cannot read $::env($name)"
  }
}

# Cell instances of a flat netlist, one statement each: master, instance name, then the pins.
set file [open $::env(SPARE_LIST_NETLIST)]
set netlist [read $file]
close $file
set netlist_masters {}
foreach {match master name} [regexp -all -inline -line {^\s*(\w+)\s+(\\\S+|\w+)\s*\(} $netlist] {
  dict set netlist_masters $name $master
}

set file [open $::env(SPARE_LIST_CHECK)]
set lines [split [string trimright [read $file] \n] \n]
close $file
set header [lindex $lines 0]
verdict list_header [expr {[lrange $header 0 end] eq $columns}] \
  "[llength $header] columns: [lrange $header 0 end] ([llength $columns] expected)"

set missing {}
set other_master {}
set moved {}
set malformed {}
set counts {}
set marks {}
foreach line [lrange $lines 1 end] {
  if {[llength $line] != [llength $columns] || ([llength $columns] == 7 && [lindex $line 6] ni {used spare})} {
    lappend malformed $line
    continue
  }
  lassign $line group name master x y orient use
  dict incr counts $group
  dict set marks $name $use
  if {![string match ${group}_* $name]} {
    lappend malformed $line
  }
  if {![dict exists $netlist_masters $name]} {
    lappend missing $name
  } elseif {[dict get $netlist_masters $name] ne $master} {
    lappend other_master "$name [dict get $netlist_masters $name] in the netlist"
  }
  if {![dict exists $spares $name] || [lrange [dict get $spares $name] 1 end] ne [list $master $x $y $orient]} {
    lappend moved $name
  }
}
set cells [expr {[llength $lines] - 1}]
set incomplete {}
dict for {group count} $counts {
  if {$count != $group_size} {
    lappend incomplete "$group $count"
  }
}

verdict list_lines [expr {$cells && ![llength $malformed]}] "$cells cells, [llength $malformed] lines malformed [lrange $malformed 0 2]"
verdict netlist_cells [expr {$cells && ![llength $missing] && ![llength $other_master]}] \
  "[llength $missing] cells missing from the netlist, [llength $other_master] with another master [lrange [concat $missing $other_master] 0 2]"
verdict group_cells [expr {[dict size $counts] && ![llength $incomplete]}] \
  "[dict size $counts] groups, [llength $incomplete] not of $group_size cells [lrange $incomplete 0 4]"
verdict group_count [expr {[dict size $counts] == $database_groups && $cells == [dict size $spares]}] \
  "[dict size $counts] groups and $cells cells listed, $database_groups groups and [dict size $spares] cells in the database"
verdict database_cells [expr {$cells && ![llength $moved]}] \
  "[llength $moved] cells that differ from the database in master, place or orientation [lrange $moved 0 2]"

# USE MARKS
# The marks against the table, and each cell against the database: a used cell with every pin
# that the table names on its net, a spare cell with its inputs on the group's tie-low and its
# output open (the flop's D on the tie-low and its clock gate's GATE on the tie-high).
proc plain_name {net} {
  return [expr {$net eq "NULL" ? "-" : [string map {\\[ [ \\] ]} [$net getName]]}]
}

proc tie_net {group role pin} {
  set inst [[ord::get_db_block] findInst ${group}_$role]
  return [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin] getNet]}]
}

if {[info exists ::env(SPARE_LIST_USED)]} {
  set mark_faults $mapping_faults
  dict for {name use} $marks {
    set expected [expr {[dict exists $used $name] ? "used" : "spare"}]
    if {$use ne $expected} {
      lappend mark_faults "$name $use, $expected in the table"
    }
  }
  foreach name [dict keys $used] {
    if {![dict exists $marks $name]} {
      lappend mark_faults "$name not listed"
    }
  }
  verdict use_marks [expr {[dict size $marks] && ![llength $mark_faults]}] \
    "[llength [lsearch -all -exact [dict values $marks] used]] cells marked used, [dict size $used] used in the table,\
    [llength $mark_faults] faults [lrange $mark_faults 0 2]"

  set use_faults {}
  dict for {name use} $marks {
    if {![dict exists $instances $name]} {
      continue
    }
    set inst [dict get $instances $name]
    regexp {^(spare_\d+)_(\w+)$} $name -> group role
    if {$use eq "used"} {
      dict for {key net} $mapping {
        lassign $key cell pin
        if {$cell ne $name} {
          continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          lappend use_faults "$name has no pin $pin"
        } elseif {[plain_name [$iterm getNet]] ne $net} {
          lappend use_faults "$name/$pin on [plain_name [$iterm getNet]], not $net"
        }
      }
    } elseif {$role eq "flop"} {
      if {[[$inst findITerm D] getNet] ne [tie_net $group tielo L_LO]} {
        lappend use_faults "$name/D off the tie-low"
      }
    } elseif {$role eq "gate"} {
      if {[[$inst findITerm GATE] getNet] ne [tie_net $group tiehi L_HI]} {
        lappend use_faults "$name/GATE off the tie-high"
      }
    } elseif {$role ni {tielo tiehi}} {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] ne [tie_net $group tielo L_LO]} {
          lappend use_faults "$name/$pin off the tie-low"
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend use_faults "$name/$pin connected"
        }
      }
    }
  }
  verdict database_use [expr {[dict size $marks] && ![llength $use_faults]}] \
    "[dict size $marks] cells against the database, [llength $use_faults] faults [lrange $use_faults 0 2]"
}

puts "spare_list: [file tail $::env(SPARE_LIST_CHECK)], $failures failed"
if {$failures} {
  exit 1
}
