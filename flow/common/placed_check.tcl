set block [ord::get_db_block]
set faults {}

# CONSTRAINTS
# The database holds the SDC as the floorplan step wrote it, which has already lost the names
# that matched nothing, so the project's own file is read again here.
if {[catch {tee -quiet -variable sdc_log [list read_sdc $::env(SSS_SDC_FILE)]} message]} {
  lappend faults "constraint: reading $::env(SSS_SDC_FILE) stopped: $message"
} else {
  foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|no valid objects} $line]} {
      lappend faults "constraint: [string trim $line]"
    }
  }
}

tee -quiet -variable setup_log {check_setup -verbose}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    lappend faults "check_setup: [string trim $line]"
  }
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[info exists ::env(SSS_MACRO_ORIENTATIONS)] && [$inst getOrient] ni $::env(SSS_MACRO_ORIENTATIONS)} {
    lappend faults "macro $name has orientation [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLIES
# Timing-driven placement adds buffers with no supply connection, so connect them first. The
# cells are not on their rows yet, so the grid check leaves out the rail contacts.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr unconnected] <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend faults "[expr {$unconnected - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "grid $net: $message"
  }
}

# VERDICT
if {[llength $faults]} {
  foreach fault $faults {
    puts "placed check: $fault"
  }
  utl::error FLW 110 "placed check failed with [llength $faults] findings"
}
puts "placed check: constraints, macros and supplies are clean"
