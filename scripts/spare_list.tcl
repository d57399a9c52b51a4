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
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_\w+$} [$inst getName] -> group]} {
    set location [$inst getLocation]
    dict set spares [$inst getName] [list $group [[$inst getMaster] getName] \
      [format %.3f [expr {double([lindex $location 0]) / $micron}]] \
      [format %.3f [expr {double([lindex $location 1]) / $micron}]] [$inst getOrient]]
  }
}
set database_groups [llength [lsort -unique [lmap {name fields} $spares {lindex $fields 0}]]]

# WRITE
if {[info exists ::env(SPARE_LIST_OUT)]} {
  if {![dict size $spares]} {
    stop "$::env(SPARE_LIST_DB) holds no spare cell"
  }
  set file [open $::env(SPARE_LIST_OUT) w]
  puts $file [format "%-10s %-22s %-22s %12s %12s %s" group instance master x_um y_um orientation]
  foreach name [lsort -dictionary [dict keys $spares]] {
    lassign [dict get $spares $name] group master x y orient
    puts $file [format "%-10s %-22s %-22s %12s %12s %s" $group $name $master $x $y $orient]
  }
  close $file
  puts "spare_list: [dict size $spares] cells in $database_groups groups written to $::env(SPARE_LIST_OUT)"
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
verdict list_header [expr {[lrange $header 0 end] eq {group instance master x_um y_um orientation}}] \
  "[llength $header] columns: [lrange $header 0 end]"

set missing {}
set other_master {}
set moved {}
set malformed {}
set counts {}
foreach line [lrange $lines 1 end] {
  if {[llength $line] != 6} {
    lappend malformed $line
    continue
  }
  lassign $line group name master x y orient
  dict incr counts $group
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

puts "spare_list: [file tail $::env(SPARE_LIST_CHECK)], $failures failed"
if {$failures} {
  exit 1
}
