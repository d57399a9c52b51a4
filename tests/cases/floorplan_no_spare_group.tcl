read_db $::env(SSS_ODB)
set block [ord::get_db_block]

# GROUP NEAREST THE CORE CENTRE
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set group ""
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_flop$} [$inst getName] -> name]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $centre_x, ([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]
  if {$group eq "" || $distance < $nearest} {
    set group $name
    set nearest $distance
  }
}
if {$group eq ""} {
  error "$::env(SSS_ODB) holds no spare flop"
}
puts "removing $group, [format %.1f [expr {$nearest / [$block getDbUnitsPerMicron]}]] um from the core centre"

# CHAIN AROUND THE FLOP
# The loads of the spare flop's Q move to the net on its SCD, so that the chain stays whole and
# only the spare items of the check fail.
set flop [$block findInst ${group}_flop]
set scan_net [[$flop findITerm SCD] getNet]
set out_net [[$flop findITerm Q] getNet]
if {$scan_net eq "NULL" || $out_net eq "NULL"} {
  error "$group is on no scan chain"
}
foreach iterm [$out_net getITerms] {
  if {[$iterm getInst] ne $flop} {
    $iterm disconnect
    $iterm connect $scan_net
  }
}
foreach bterm [$out_net getBTerms] {
  $bterm disconnect
  $bterm connect $scan_net
}

# CELLS AND NETS
# The group's cells and tie nets are dont_touch, which odb also holds against removal.
set nets [list $out_net]
foreach suffix {lo hi gclk} {
  set net [$block findNet ${group}_$suffix]
  if {$net eq "NULL"} {
    error "$group has no net ${group}_$suffix"
  }
  $net setDoNotTouch 0
  lappend nets $net
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match ${group}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net $nets {
  odb::dbNet_destroy $net
}
puts "removed $removed cells and [llength $nets] nets of $group"
write_db build/flow/floorplan_no_spare_group_[$block getName].odb
